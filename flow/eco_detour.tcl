# ----------------------------------------------------------------------------
# eco_detour.tcl : signal nets that the repair route sent round a detour are
# routed again inside their pins' rectangle
# ----------------------------------------------------------------------------

# The repair stage's route follows guides that, for some changed nets, run a
# millimetre round a crowded cluster: in run 16's outline A, net5079 (116 um
# half perimeter, a wire buffer before u_forward.u_kalman.u_m2.row_sum_q[27])
# got guides over a box of about 1,060 by 980 um and 3,965 um of wire, the
# wire alone 1.68 ns at ss_100C_1v60, and the slow corner's worst setup
# slack of -0.977 ns ends through it. Both the incremental global route's
# guides and the ones taken from the net's ancestors had the detour, so the
# repair route could not do better. 31 changed nets in outline A and 37 in
# outline B had more than four times their half perimeter of wire; 73 of
# the 965 cell pins over their slew limit at ss_100C_1v60 on outline A lie
# on 11 of them.
#
# Here the detoured signal nets of the hold stage's database (a wire over
# four times the half perimeter and over the half perimeter plus 200 um,
# the measure that the repair stage reports, flow/antenna.tcl) that carry a
# miss, on a path that misses setup at the slow corner or driven by a pin
# over its capacitance limit, lose their wires and get guides round their
# pins' gcells, widened by one gcell, on met1 to met4, with li1 to met1 at
# each pin's gcell; the detailed router then routes them there. A net
# whose rectangle would reach over an SRAM (the macros block met1 to met4),
# or whose rectangle would not join its pins, keeps its wire and is named.
#
# Routing every detoured net again this way did not converge: on copies of
# run 16's hold-stage databases (4 threads; 27 nets of outline A and 34 of
# outline B routed again, 4 and 6 kept) the detailed router's violations
# went on outline A from 1,725 at its first iteration to 1,082 at its
# ninth, and on outline B from 744 to 153, unchanged over its last three;
# both were stopped there. The rectangles lie where the global route had
# found no room. Routing outline A's two nets that carry a miss (net5079
# and u_m2.row_carry_q[32]) went from 64 violations to 0 in five
# iterations, and the slow corner's setup slack from -0.977 to -0.371 ns;
# with net588 and net5850 as well it did not converge, so the stage takes
# the two longest detours that carry a miss.
# DETOUR_NETS (a list of the database's net names), which make never sets,
# picks the nets by hand instead.

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl
source $flow_dir/antenna.tcl
source $flow_dir/eco_common.tcl

set out_dir $::env(OUT_DIR)
set summary $out_dir/eco_detour_summary.rpt
file delete $summary
set ::drt_end_iter 30

read_kit_views
read_eco_corner_views
read_db $out_dir/5_4_eco_hold.odb
set block [ord::get_db_block]

set_wire_values
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The hold stage's extraction and the flow's constraints
foreach corner {slow typ fast} {
  read_spef -corner $corner $out_dir/eco_hold_$corner.spef
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_corner_slack $summary "after the hold stage, extracted"

# Wire and half perimeter (um) of a net, as report_detours measures them
proc net_detour {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return {}
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set length [wire_length_um $wire]
  if {$length > 4 * $hpwl && $length > $hpwl + 200} {
    return [list $length $hpwl]
  }
  return {}
}

# Guides round a net's pins: li1 to met1 at each pin's gcell, and the
# rectangle of those gcells widened by one gcell on met1 to met4. Empty
# where the rectangle reaches over a macro.
proc pin_rectangle_guides {net grid macros} {
  set tech [ord::get_db_tech]
  foreach name {li1 met1 met2 met3 met4} {
    set layer($name) [$tech findLayer $name]
  }
  lassign $grid ox px oy py
  set guides {}
  set box {}
  foreach point [net_pin_points $net] {
    set cell [gcell_at $grid {*}$point]
    lappend guides [list $layer(li1) $layer(met1) {*}$cell 0]
    if {$box eq ""} {
      set box $cell
    } else {
      lassign $box x0 y0 x1 y1
      lassign $cell cx0 cy0 cx1 cy1
      set box [list [expr {min($x0, $cx0)}] [expr {min($y0, $cy0)}] \
                    [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}]]
    }
  }
  lassign $box x0 y0 x1 y1
  set die [$::block getDieArea]
  set box [list [expr {max($x0 - $px, [$die xMin])}] [expr {max($y0 - $py, [$die yMin])}] \
                [expr {min($x1 + $px, [$die xMax])}] [expr {min($y1 + $py, [$die yMax])}]]
  if {[over_macro $box $macros]} {
    return {}
  }
  foreach {here above} {met1 met2 met2 met3 met3 met4 met4 met4} {
    lappend guides [list $layer($here) $layer($above) {*}$box 0]
  }
  return $guides
}

set grid [gcell_pitch $block]
set macros [macro_boxes $block $grid]
set detours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set measure [net_detour $net]
  if {[llength $measure]} {
    dict set detours [$net getName] [list $net {*}$measure]
  }
}
note [format "  signal nets with a wire over 4 times their half perimeter: %d" [dict size $detours]]

# Nets that carry a miss: the data nets of every path that misses setup at
# the slow corner, and every net whose driver is over its capacitance limit.
# The names are the timer's, without the database's escapes.
proc nets_with_misses {out_dir} {
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0.0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set data 0
    # The path's pins may come from the endpoint back to the launch clock's
    # source: they are read from the clock to the endpoint, and only those
    # from the startpoint on are data
    set pins [[$path_end path] pins]
    if {[llength $pins] && ([get_full_name [lindex $pins end]] eq $start
                            || [get_full_name [lindex $pins 0]] eq $end)} {
      set pins [lreverse $pins]
    }
    foreach pin $pins {
      if {[get_full_name $pin] eq $start} {
        set data 1
      }
      if {!$data} {
        continue
      }
      # A port's pin gives no net here (NULL)
      foreach net [get_nets -quiet -of_objects $pin] {
        if {$net ne "NULL"} {
          dict set nets [get_full_name $net] setup
        }
      }
    }
  }
  set report $out_dir/eco_detour_capacitance.rpt
  report_check_types -max_capacitance -violators > $report
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco_detour: capacitance report names $name, which the timer does not find"
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      if {$net ne "NULL"} {
        dict set nets [get_full_name $net] capacitance
      }
    }
  }
  close $handle
  return $nets
}

# Only the detoured nets that carry a miss are routed again: in run 16's
# trial, routing all 27 of outline A's detoured nets again did not
# converge, and routing two (net5079 on the worst setup path and
# u_m2.row_carry_q[32], whose driver was over its capacitance limit) did,
# in five iterations.
if {![info exists ::env(DETOUR_NETS)] || $::env(DETOUR_NETS) eq ""} {
  set misses [nets_with_misses $out_dir]
  set selected [dict create]
  dict for {name entry} $detours {
    set timer_name [string map {\\ ""} $name]
    if {[dict exists $misses $timer_name]} {
      dict set selected $name $entry
      note [format "    %s carries a %s miss" $name [dict get $misses $timer_name]]
    }
  }
  set detours $selected
  note [format "  detoured nets that carry a setup or capacitance miss: %d" [dict size $detours]]
}

# At most detour_max_nets of them, the longest detours first (wire less four
# times the half perimeter): on run 16's outline A, the four nets that carry
# a miss (net5079, u_m2.row_carry_q[32], net588 and net5850) routed again
# together went from 165 violations to 119 and stayed there from the fifth
# iteration to the eighth, where the stage was stopped; the first two alone
# routed clean in five iterations.
set detour_max_nets 2
if {(![info exists ::env(DETOUR_NETS)] || $::env(DETOUR_NETS) eq "") && [dict size $detours] > $detour_max_nets} {
  set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $detours {
    lassign $entry net length hpwl
    list $name [expr {$length - 4 * $hpwl}]
  }]]
  set kept_nets [dict create]
  foreach item [lrange $ranked 0 [expr {$detour_max_nets - 1}]] {
    set name [lindex $item 0]
    dict set kept_nets $name [dict get $detours $name]
  }
  foreach item [lrange $ranked $detour_max_nets end] {
    note [format "    %s: left as it is (over %d nets, a shorter detour)" [lindex $item 0] $detour_max_nets]
  }
  set detours $kept_nets
}

# DETOUR_NETS, when set, limits the stage to the detoured nets it names
if {[info exists ::env(DETOUR_NETS)] && $::env(DETOUR_NETS) ne ""} {
  set named [dict create]
  foreach name [regexp -all -inline {\S+} $::env(DETOUR_NETS)] {
    if {![dict exists $detours $name]} {
      error "eco_detour: DETOUR_NETS names $name, which is not a detoured signal net"
    }
    dict set named $name [dict get $detours $name]
  }
  set detours $named
  note [format "  limited by DETOUR_NETS to %d nets" [dict size $detours]]
}

set changed [dict create]
set kept 0
foreach name [lsort [dict keys $detours]] {
  lassign [dict get $detours $name] net length hpwl
  set guides [pin_rectangle_guides $net $grid $macros]
  if {![llength $guides]} {
    note [format "    %s: %.1f um of wire, half perimeter %.1f um: kept (its pins' rectangle reaches over a macro)" $name $length $hpwl]
    incr kept
    continue
  }
  if {![guides_join_pins $guides [net_pin_boxes $net] [lindex $grid 1]]} {
    note [format "    %s: %.1f um of wire, half perimeter %.1f um: kept (its pins' rectangle does not join its pins)" $name $length $hpwl]
    incr kept
    continue
  }
  note [format "    %s: %.1f um of wire, half perimeter %.1f um: routed again in its pins' rectangle" $name $length $hpwl]
  dict set changed $name [list $net $guides]
}

# Guides of every other net stay as they are; the changed nets lose their
# wires and take the rectangles
dict for {name entry} $changed {
  lassign $entry net guides
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  replace_guides $net $guides
}
note [format "  %d nets routed again, %d kept" [dict size $changed] $kept]

set nets [dict create]
dict for {name entry} $changed {
  dict set nets $name [lindex $entry 0]
}
if {[dict size $changed]} {
  route_with_access_retries $out_dir/eco_detour_route.log $out_dir/eco_detour_violations.rpt
  reroute_violation_nets $out_dir/eco_detour_violations.rpt 2
  antenna_rounds $out_dir eco_detour_antennas $out_dir/eco_detour_violations.rpt
}
report_detours $nets
check_port_nets $block
write_db $out_dir/5_5_eco_detour.odb

# ----------------------------------------------------------------------------
# Figures on wires extracted again
# ----------------------------------------------------------------------------

extract_and_read $out_dir eco_detour
report_corner_slack $summary "after the detours, extracted"
report_typical
report_electrical "after the detours, extracted"
