# ----------------------------------------------------------------------------
# eco_clock.tcl : port registers near the mean clock arrival
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of all registers, and the
# registers on port paths must stay near that mean. The tree builder leaves
# the free registers of clk about 1 ns ahead of the gated ones, which are
# most of them, and a few port registers hang behind repair buffers on their
# leaf wires. Early port registers get a delay cell on their clock pin,
# shared by those on one leaf net; a late one is moved up its leaf to the
# input of a repair buffer when that brings it nearer the mean.

# Window kept after the fix, at the slow corner: the limit is 0.5 ns.
set port_window_ns 0.3

# Registers and macros stop the search for port registers
proc eco_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {__(s?e?df|dl|sdl)} [$master getName]]}]
}

# Instances on port paths: the first registers after each input and the last
# ones before each output, found through combinational cells only. Clocks,
# resets, scan enable and scan mode are left out, since they reach every
# register. The scan chains' ends count: sign-off's port-skew check in
# func mode takes the register that drives a scan output as a port
# register, and in run 15's outline A the one before scan_out[5]
# (u_subtractor.replica_q[12]_reg), which this step had left out, was
# 0.679 ns before the mean arrival at ss. With the chains' ends, this list
# has 218 registers on that database instead of 204 (a probe with both
# lists on its final database).
set eco_skipped_ports {clk ring_clk rst_n ring_rst_n scan_en scan_mode}

proc eco_port_registers {} {
  global eco_skipped_ports
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set start [$bterm getNet]
    if {$start eq "NULL" || [$start getSigType] eq "CLOCK"} {
      continue
    }
    set skip 0
    foreach pattern $eco_skipped_ports {
      if {[string match $pattern [$bterm getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $start]
    set seen [dict create]
    while {[llength $front]} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[eco_is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend front [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# Latency in ns of a rising clock at a pin, at the slow corner
proc eco_rise_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  dict for {clock corners} $times {
    if {[dict exists $corners slow]} {
      return [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return ""
}

# Delay cells by the lateness they add at the slow corner
set eco_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.30
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.80
}

proc eco_delay_cell {early_ns} {
  if {$early_ns >= 0.75} {
    return sky130_fd_sc_hd__clkdlybuf4s50_2
  } elseif {$early_ns >= 0.45} {
    return sky130_fd_sc_hd__clkdlybuf4s25_2
  }
  return sky130_fd_sc_hd__clkdlybuf4s15_2
}

# Worst setup slack in ns of the paths launched by the given registers
proc eco_launch_slack {insts} {
  set worst ""
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# A clock buffer of the given master at the mean location of the given
# clock pins, driving them from a new clock net; its input joins the net
# that they leave. Built in the database: insert_buffer after earlier
# reconnections of this step stops with EST-0104 (inconsistent
# parasitics). Names are the first free ones of the two prefixes, since an
# earlier stage's buffers keep theirs. Returns the buffer's name.
proc eco_clock_buffer {master inst_prefix net_prefix net iterms} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $iterms]
  set index 0
  while {[$block findInst $inst_prefix$index] ne "NULL"
         || [$block findNet $net_prefix$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master $inst_prefix$index]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block $net_prefix$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $clock_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $clock_net
  }
  return $inst_prefix$index
}

set clock_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set port_registers [eco_port_registers]
set early_groups [dict create]
set late_pins {}
set port_count 0
dict for {clock pins} $clock_latencies {
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      set sum [expr {$sum + [dict get $corners slow] * 1e9}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set mean [expr {$sum / $count}]
  dict set clock_means $clock $mean
  dict for {pin corners} $pins {
    # The database escapes the brackets of bus registers, the timer does not
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {![dict exists $port_registers $name] || ![dict exists $corners slow]} {
      continue
    }
    incr port_count
    set offset [expr {[dict get $corners slow] * 1e9 - $mean}]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$offset < -$port_window_ns} {
      dict lappend early_groups [[$iterm getNet] getName] [list $iterm $offset]
    } elseif {$offset > $port_window_ns} {
      lappend late_pins [list $iterm $offset $mean]
    }
  }
}
note [format "  port registers: %d; early groups %d, late %d (window %.2f ns at the slow corner)" \
  $port_count [dict size $early_groups] [llength $late_pins] $port_window_ns]

# Early port registers: delay cells beside their loads, at most three
# registers a cell. A clkdlybuf4s50_2 reaches the 150 ps clock slew limit at
# the typical corner with about 25 fF on its output. The registers of one
# cell lie within a reach of each other: grouped by net alone, in order of
# x, two registers 380 um apart on an upper net of the tree
# (clknet_4_15_0_clk_regs, run 14's outline B) shared one delay cell
# between them, whose wire gave frm_last_reg a clock slew of 0.706 ns at
# the slow corner; the clock-slew buffer that the repair stage then put in
# front of it left it 0.875 ns late (sign-off's port skew).
set max_delay_loads 3
set delay_reach_um 30.0
set split_groups [dict create]
dict for {net_name members} $early_groups {
  set clusters {}
  foreach member [lsort -real -index 1 $members] {
    lassign $member iterm offset
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] cx cy chunk
      if {[llength $chunk] < $max_delay_loads
          && abs($x - $cx) <= $delay_reach_um * 1000
          && abs($y - $cy) <= $delay_reach_um * 1000} {
        lset clusters $i [list $cx $cy [concat $chunk [list $member]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $member]]
    }
  }
  foreach cluster $clusters {
    dict lappend split_groups $net_name [lindex $cluster 2]
  }
}

# A delay cell also delays every path that its registers launch. In run
# 15's outline B a 0.57 ns cell on u_sequencer.write_index[7]_reg left
# setup 0.413 ns short at sign-off. Where the launched paths have less slack
# than the cell's delay and 0.1 ns, the smallest cell that brings the
# registers within sign-off's 0.5 ns (less 0.05) is taken, and none where
# they are within it already.
set skew_limit_ns 0.45
set index 0
foreach {net_name chunks} $split_groups {
  foreach members $chunks {
    set pins {}
    set insts {}
    set sum 0.0
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign $member iterm offset
      set inst [$iterm getInst]
      lappend insts $inst
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set sum [expr {$sum + $offset}]
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix / 1000.0}]
      set y [expr {$y + $iy / 1000.0}]
    }
    set n [llength $members]
    set early [expr {-$sum / $n}]
    set cell [eco_delay_cell $early]
    set slack [eco_launch_slack $insts]
    if {$slack ne "" && $slack < [dict get $eco_delay_cells $cell] + 0.1} {
      if {$early <= $skew_limit_ns} {
        note [format "    %s: %d port registers %.3f ns early, launch slack %.3f ns, no delay cell" \
          $net_name $n $early $slack]
        continue
      }
      foreach {smaller delay} $eco_delay_cells {
        if {$early - $delay <= $skew_limit_ns} {
          set cell $smaller
          break
        }
      }
      note [format "    %s: launch slack %.3f ns, %s taken" $net_name $slack $cell]
    }
    insert_buffer -net $net_name -load_pins $pins -buffer_cell $cell \
      -location [list [expr {$x / $n}] [expr {$y / $n}]] \
      -buffer_name eco_port_delay_$index -net_name eco_port_clock_$index
    note [format "    %s: %d port registers %.3f ns early, %s" $net_name $n $early $cell]
    incr index
  }
}

# Late port registers: up the tree while that brings the register nearer
# the mean, behind a buffer of their own for each net they join. Hung on
# that net directly, 72 registers drove a clock slew of 0.9 ns (outline A).
set late_buffer_ns 0.15
set late_moves [dict create]
foreach entry $late_pins {
  lassign $entry iterm offset mean
  set inst [$iterm getInst]
  set best_net ""
  set best_offset $offset
  set net [$iterm getNet]
  for {set level 0} {$level < 3} {incr level} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$driver_inst getMaster] getName]]} {
      break
    }
    set input [$driver_inst findITerm A]
    set up [$input getNet]
    set latency [eco_rise_latency [get_pins [$driver_inst getName]/A]]
    if {$latency eq ""} {
      break
    }
    set estimate [expr {$latency + $late_buffer_ns - $mean}]
    if {abs($estimate) < abs($best_offset) && $estimate > -$port_window_ns} {
      set best_net $up
      set best_offset $estimate
    }
    set net $up
  }
  if {$best_net ne ""} {
    dict lappend late_moves [$best_net getName] $iterm
    note [format "    %s/%s: %.3f ns late, to %s (%.3f ns estimated)" \
      [$inst getName] [[$iterm getMTerm] getName] $offset [$best_net getName] $best_offset]
  } else {
    note [format "    %s: %.3f ns late, left" [$inst getName] $offset]
  }
}

set max_late_loads 16
set late_groups {}
dict for {net_name iterms} $late_moves {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $iterms]
  for {set first 0} {$first < [llength $sorted]} {incr first $max_late_loads} {
    lappend late_groups $net_name [lrange $sorted $first [expr {$first + $max_late_loads - 1}]]
  }
}
set late_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
foreach {net_name iterms} $late_groups {
  set name [eco_clock_buffer $late_master eco_port_late_ eco_port_late_clock_ \
              [$block findNet $net_name] $iterms]
  note [format "    %s: %d registers on %s" $name [llength $iterms] $net_name]
}

# A port register already behind an earlier stage's late buffer can be moved
# again, up to the net that buffer hangs on, and the old buffer is then left
# driving nothing: the first clean-checkout run of the global-route stage's
# second pass (run 13) left eco_port_late_0 to 2 so, and the detailed router
# stopped on their outputs (DRT-0222, pin not visited by any guide). Delay
# and late buffers of this step left without loads are removed with their
# output nets.
proc eco_remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed {}
  foreach inst [$block getInsts] {
    if {![regexp {^eco_port_(late|delay)_[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      continue
    }
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}
set removed [eco_remove_unloaded_clock_buffers]
note [format "  clock buffers of this step left without loads, removed: %d %s" [llength $removed] $removed]
global_connect
