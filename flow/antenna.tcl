# ----------------------------------------------------------------------------
# antenna.tcl : antenna rounds after a detailed route
# ----------------------------------------------------------------------------

# Each round adds diodes at the violating pins and routes again, three
# rounds at most. A net still over its ratio after them is named in the log
# and the stage's summary, and sign-off judges it. On run 10's outline A,
# net _002799_ kept a 118.7 um met1 run that the check counts at the gate of
# u_sequencer.soft_wr_addr[1]_reg/D (side-area ratio 580.76 against 400),
# and each round added one more diode beside that gate (three in all)
# without changing the ratio; the loop then ended without a word. Routed
# once more from its guides with its wire destroyed (run 11), the net came
# back the same, so that step was taken out again.

source [file join [file dirname [info script]] eco_guides.tcl]

# The incremental global route, started in a session that read a routed
# database, rewrites the guides of nets that it did not route again: in the
# detailed-route stage of the repair (flow/eco_drt.tcl, run 13), the buffer
# step below left 49 untouched, routed nets across outline A with guides
# that the detailed router then refused (DRT-0218, guide not connected to
# design), while the same step passed where the session had run the
# incremental route before. Around each incremental route the guides of
# every signal net are kept, and a net that still has its wire afterwards
# (one the step did not route again) gets its guides back.
# Iteration bound of the detailed routes run here (the violation and
# diode rounds); a stage may lower it before it calls them.
if {![info exists ::drt_end_iter]} {
  set ::drt_end_iter 64
}

proc start_incremental_keeping_guides {} {
  global kept_guides_before
  set kept_guides_before [save_net_guides [ord::get_db_block]]
  global_route -start_incremental
}

proc end_incremental_keeping_guides {} {
  global kept_guides_before
  global_route -end_incremental -allow_congestion
  set restored 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || ![dict exists $kept_guides_before [$net getName]]} {
      continue
    }
    set saved [dict get $kept_guides_before [$net getName]]
    if {[net_guide_list $net] ne $saved} {
      replace_guides $net $saved
      incr restored
    }
  }
  set kept_guides_before {}
  note [format "  incremental route: guides of %d routed nets that it did not route again given back" $restored]
}

# A cell of the given master (input A, output X) in front of one input pin:
# it takes the pin's net at its input and drives the pin from a new net. The
# names are the first free ones of the two prefixes. Placed on the pin's
# cell, for legalize_only to move. Returns the new instance.
proc cell_before_pin {master inst_prefix net_prefix iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set index 0
  while {[$block findInst $inst_prefix$index] ne "NULL"
         || [$block findNet $net_prefix$index] ne "NULL"} {
    incr index
  }
  set cell [odb::dbInst_create $block $master $inst_prefix$index]
  $cell setLocation {*}[[$iterm getInst] getLocation]
  $cell setPlacementStatus PLACED
  set out [odb::dbNet_create $block $net_prefix$index]
  $out setSigType [$net getSigType]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $iterm disconnect
  $iterm connect $out
  return $cell
}

# Legalization of the given new cells alone: every other placed cell is
# locked around it
proc legalize_only {added} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc antenna_nets {report} {
  set nets {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $handle
  return $nets
}

proc antenna_rounds {out_dir prefix violations_report} {
  set round 0
  while {[check_antennas -report_file $out_dir/${prefix}_$round.rpt] > 0 && $round < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10 -allow_congestion
    global_connect
    # In a session that read the routed database (the repair's detailed
    # route resumed, run 13), pin access is first computed with the diodes
    # in place, and the router stopped with DRT-1231 at
    # u_regs.bus_rdata[3]_reg/RESET_B beside a diode
    route_with_access_retries $out_dir/${prefix}_route.log $violations_report
    incr round
  }
  set left [antenna_nets $out_dir/${prefix}_$round.rpt]
  if {[llength $left] == 0} {
    return 0
  }
  note [format "  antenna: %d nets over their ratio after %d diode rounds: %s" \
    [llength $left] $round [join $left " "]]
  antenna_buffers $out_dir/${prefix}_$round.rpt
  route_with_access_retries $out_dir/${prefix}_route.log $violations_report
  incr round
  check_antennas -report_file $out_dir/${prefix}_$round.rpt
  set left [antenna_nets $out_dir/${prefix}_$round.rpt]
  note [format "  antenna: %d nets over their ratio after the buffers: %s" \
    [llength $left] [join $left " "]]
  return [llength $left]
}

# Detailed route after a local change. The router's incremental run can stop
# with DRT-1231 on a pin that the change did not touch (a first trial on run
# 10's outline A: u_regs.bus_rdata[3]_reg/RESET_B, 500 um from the new
# buffer, in two starts). That pin's net loses its wire and the route
# starts again, five times at most. The router's messages are copied to a
# file to find the pin.
proc route_with_access_retries {log violations_report} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    utl::teeFileBegin $log
    set failed [catch {
      detailed_route \
        -output_drc $violations_report \
        -droute_end_iter $::drt_end_iter \
        -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin_name, which the database does not have"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    note [format "  detailed route stopped with DRT-1231 at %s: net %s routed again" $pin_name [$net getName]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  error "detailed route stopped with DRT-1231 five times"
}

# Gate pins over a ratio, with their nets, from a report: the report also
# lists each net's other pins (diodes among them) without a VIOLATED line
proc antenna_gate_pins {report} {
  set pins [dict create]
  set net ""
  set pin ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {$net ne "" && [regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [string match "*VIOLATED*" $line]} {
      dict set pins [list $net $pin] 1
    }
  }
  close $handle
  return [dict keys $pins]
}

# A net that diodes do not mend gets a buffer with a larger gate in front of
# each gate pin that the check names, beside that pin's cell: the net's
# metal then counts against the buffer's input. The antenna ratio is the
# metal's area over the gate's: sdfrtp_1's D has 0.144 um2 of gate, buf_8's A
# 0.7425 um2, so _002799_'s 580.76 would read about 113 against 400. The
# buffer is legalized with every other cell locked, and the two nets are
# routed again.
proc antenna_buffers {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  start_incremental_keeping_guides
  set added {}
  foreach entry [antenna_gate_pins $report] {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    # Pin names in the report are the database's, with the instance's name
    # before the last slash
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "antenna report names $net_name at $pin_name, which the database does not have"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "antenna report names $pin_name on $net_name, which is not on that net"
    }
    set buffer [cell_before_pin $master antenna_buffer_ antenna_buffer_net_ $iterm]
    set index [string range [$buffer getName] [string length antenna_buffer_] end]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend added $buffer
    note [format "  antenna: antenna_buffer_%d (buf_8) in front of %s on %s" $index $pin_name $net_name]
  }
  global_connect
  legalize_only $added
  # The router's pin access of the cells beside a new buffer is stale: with
  # their wires kept, the first trial stopped with DRT-1231 on a register
  # beside the buffer (u_regs.bus_rdata[3]_reg/RESET_B). Nets of every cell
  # within 10 um of a buffer are routed again.
  set reach 10000
  foreach buffer $added {
    set box [$buffer getBBox]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
          || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        if {[catch {$iterm disconnect; $iterm connect $net}]} {
          error "could not reconnect [$inst getName] to [$net getName]"
        }
      }
    }
  }
  end_incremental_keeping_guides
}

# Nets that the detailed router left with violations, from its report
proc violation_nets {report} {
  set nets [dict create]
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $handle
  return [dict keys $nets]
}

# A net that the detailed router left shorted or too close gets a new global
# route and is routed again. On run 10's routes the repair stage left 13
# shorts on outline A, all between u_frame_banks.u_ref2's obstruction and
# two nets whose pins lie 24 to 76 um below the macro's lower edge: the
# detailed router went up into the macro from guides along its edge.
# A pin of each net is taken off and put back between the start and the end
# of an incremental global route, which then routes the net again; its
# wire is destroyed for the detailed router.
proc reroute_violation_nets {report rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    if {![file exists $report]} {
      return 0
    }
    set names [violation_nets $report]
    if {[llength $names] == 0} {
      return 0
    }
    note [format "  detailed route left violations on %d nets, routed again (round %d): %s" \
      [llength $names] $round [join $names " "]]
    start_incremental_keeping_guides
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "violation report names net $name, which the database does not have"
      }
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    end_incremental_keeping_guides
    detailed_route \
      -output_drc $report \
      -droute_end_iter $::drt_end_iter \
      -verbose 1
  }
  set left [violation_nets $report]
  note [format "  detailed route: violations left on %d nets" [llength $left]]
  return [llength $left]
}

# Length of a net's routed wire in um
proc wire_length_um {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set total 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous ""
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0])
                                + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [expr {$total / 1000.0}]
}

# Nets routed again whose wire is over four times their pins' half
# perimeter and 200 um longer: written to the summary, ten at most by name
proc report_detours {nets} {
  set detours {}
  foreach net [dict values $nets] {
    if {[catch {$net getName}]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set length [wire_length_um $wire]
    if {$length > 4 * $hpwl && $length > $hpwl + 200} {
      lappend detours [list [$net getName] $length $hpwl]
    }
  }
  set detours [lsort -real -decreasing -index 1 $detours]
  note [format "  nets routed again: %d with a wire over 4 times their half perimeter" [llength $detours]]
  foreach entry [lrange $detours 0 9] {
    note [format "    %s: %.1f um of wire, half perimeter %.1f um" {*}$entry]
  }
}
