# ----------------------------------------------------------------------------
# eco_drt.tcl : detailed route of the nets that the repair stage changed
# ----------------------------------------------------------------------------

# The repair stage (flow/eco.tcl) ends with the changed nets globally routed
# in 5_3_eco_grt.odb; this stage routes them in detail, runs the antenna
# rounds, extracts the wires again and reports the figures after the repair.
# It is a stage of its own so that a detailed route that is stopped or lost
# restarts from the saved global route rather than from the repair (run 12:
# the third start's detailed route, 1 h 20 min on each outline, was lost
# with its session in the antenna rounds).

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl
source $flow_dir/antenna.tcl
source $flow_dir/eco_common.tcl

set out_dir $::env(OUT_DIR)
set summary $out_dir/eco_drt_summary.rpt
file delete $summary

# ECO_DRT_RESUME=1 starts from the saved detailed route (5_3_eco_drt.odb)
# and the list of changed nets written with it, for a stage stopped in its
# antenna rounds; make never sets it.
# ECO_DRT_RESUME=spot starts from the database saved after the last spot
# round (5_3_eco_spot.odb, below) with its marker report, and goes on with
# the later spot rounds; for a stage stopped there. make sets neither.
set resume_mode [expr {[info exists ::env(ECO_DRT_RESUME)] ? $::env(ECO_DRT_RESUME) : ""}]
set resume [expr {$resume_mode in {1 spot}}]

read_kit_views
read_eco_corner_views
read_db $out_dir/[dict get {"" 5_3_eco_grt.odb 1 5_3_eco_drt.odb spot 5_3_eco_spot.odb} $resume_mode]
set block [ord::get_db_block]

set_wire_values
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The repair stage destroyed the wire of every net that it changed before
# the incremental global route, so the signal nets of two or more pins
# without a wire here are exactly the nets to route again.
set changed [dict create]
if {$resume} {
  set handle [open $out_dir/eco_changed_nets.txt]
  while {[gets $handle name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_changed_nets.txt names $name, which the database does not have"
    }
    dict set changed $name $net
  }
  close $handle
  note [format "  resumed after the detailed route: %d changed nets read back" [dict size $changed]]
} else {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set changed [$net getName] $net
    }
  }
  set handle [open $out_dir/eco_changed_nets.txt w]
  puts $handle [join [dict keys $changed] "\n"]
  close $handle
  note [format "  %d nets without wires to route in detail" [dict size $changed]]
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets, antenna rounds
# ----------------------------------------------------------------------------

# The repair's routes stop after 40 iterations, and the spots that they
# leave with violations are routed again (clear_violation_spots below). In run
# 13, the repair route ended clean after 35 iterations on outline B and
# after 22 on outline A; A's first diode round (145 diodes) was then left
# with one violation from its 30th iteration on and ran on past its 43rd,
# at 5 to 9 minutes an iteration, without clearing it.
set ::drt_end_iter 40

if {!$resume} {
  detailed_route \
    -output_drc $out_dir/eco_violations.rpt \
    -droute_end_iter $::drt_end_iter \
    -verbose 1
  write_db $out_dir/5_3_eco_drt.odb
} elseif {$resume_mode eq "1"} {
  # Resumed from the saved route, the router is run once before the diode
  # rounds, with the same retries on a pin without access point as they
  # have. Run 15's outline B, resumed after a clean main route, stopped with
  # DRT-1231 at u_forward.u_kalman.phase_type[1].frequency_data[14]_reg/RESET_B
  # in a new session, with and without its first round's 91 diodes in place,
  # and also on the access points stored in the database (-no_pin_access);
  # the stopped stage's own session routed that pin's net (net368) without
  # the message.
  route_with_access_retries $out_dir/eco_resume_route.log $out_dir/eco_violations.rpt
}

# ----------------------------------------------------------------------------
# Violation spots: the cells under a marker move, their neighbourhood is
# routed again
# ----------------------------------------------------------------------------

# In run 14 the repair route of outline A ended its 40 iterations with 7
# shorts at two spots west of the state banks' channel mouth, each between
# two pins of one small cell (a21oi_1, nor2_2, nor3_1) among abutting
# neighbours; routing the 7 nets again (reroute_violation_nets) ended 40
# more iterations with the same 7. The router keeps a cell's pin-access
# pattern while its neighbours stay, so here the cells under each marker
# are moved: with a padding of two sites each side, the detailed placer
# (every other cell locked) puts them where they have free neighbours, and
# the wires of every net with a pin within the halo of a marker, and of the
# moved cells' nets, are destroyed and routed again.
# A marker whose spot has been treated once keeps its short (run 14,
# outline A: net6412 across the vccd1 rail at the state banks' channel mouth,
# left by a second round that moved the two cells under it by 3.2 um at most
# and kept through two diode rounds). From the second round on, a spot gets
# room on both sides: every cell of the marker's signal nets within 20 um of
# it moves as well, with a padding of four sites, and every net within twice
# the halo is routed again.
proc violation_markers {report} {
  set markers {}
  set nets {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      set nets {}
      foreach src [split [string trim $srcs] " "] {
        if {[regexp {^net:(.+)$} $src -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list [list $x0 $y0 $x1 $y1] $nets]
      set nets {}
    }
  }
  close $handle
  return $markers
}

proc violation_boxes {report} {
  set boxes {}
  foreach marker [violation_markers $report] {
    lappend boxes [lindex $marker 0]
  }
  return $boxes
}

proc insts_near {boxes halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set bb [$inst getBBox]
    set ix0 [expr {[$bb xMin] / double($dbu)}]
    set iy0 [expr {[$bb yMin] / double($dbu)}]
    set ix1 [expr {[$bb xMax] / double($dbu)}]
    set iy1 [expr {[$bb yMax] / double($dbu)}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$ix1 >= $x0 - $halo && $ix0 <= $x1 + $halo && $iy1 >= $y0 - $halo && $iy0 <= $y1 + $halo} {
        dict set found [$inst getName] $inst
        break
      }
    }
  }
  return [dict values $found]
}

# The core cells on a marker's signal nets within the given distance of it
proc marker_net_insts {markers reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found [dict create]
  foreach marker $markers {
    lassign $marker box names
    lassign $box x0 y0 x1 y1
    foreach name $names {
      # The report escapes brackets; the database may or may not
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
          continue
        }
        set bb [$inst getBBox]
        if {[$bb xMax] / double($dbu) >= $x0 - $reach && [$bb xMin] / double($dbu) <= $x1 + $reach
            && [$bb yMax] / double($dbu) >= $y0 - $reach && [$bb yMin] / double($dbu) <= $y1 + $reach} {
          dict set found [$inst getName] $inst
        }
      }
    }
  }
  return [dict values $found]
}

proc signal_nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# The router's marker file can name a violation that its own checker does
# not find in the database that the router wrote: in run 15's trial of the
# second spot round on run 14's outline A, the report named the short of
# net6412 across the vccd1 rail at the same place, while drt::check_drc on
# the saved database found nothing in that box (the first round's database:
# the short, a met1 jog of net6412 across the rail). Each marker is checked
# so, in a box 2 um round it, and only the markers found again count.
proc confirmed_markers {report} {
  set boxes [violation_boxes $report]
  if {[llength $boxes] == 0} {
    return 0
  }
  # One check over the markers' bounding box, 2 um round it
  lassign [lindex $boxes 0] ux0 uy0 ux1 uy1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set ux0 [expr {min($ux0, $x0)}]
    set uy0 [expr {min($uy0, $y0)}]
    set ux1 [expr {max($ux1, $x1)}]
    set uy1 [expr {max($uy1, $y1)}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set check [file rootname $report]_check.rpt
  file delete $check
  # A checker that cannot run confirms every marker, so that the rounds go on
  if {[catch {
    drt::check_drc -box [lmap value [list [expr {$ux0 - 2}] [expr {$uy0 - 2}] [expr {$ux1 + 2}] [expr {$uy1 + 2}]] {
      expr {round($value * $dbu)}
    }] -output_file $check
  } message]} {
    note [format "    the checker did not run (%s): %d markers taken as found" $message [llength $boxes]]
    return [llength $boxes]
  }
  set found_boxes [expr {[file exists $check] ? [violation_boxes $check] : {}}]
  set confirmed 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set found 0
    foreach other $found_boxes {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox1 >= $x0 - 0.5 && $ox0 <= $x1 + 0.5 && $oy1 >= $y0 - 0.5 && $oy0 <= $y1 + 0.5} {
        set found 1
      }
    }
    if {$found} {
      incr confirmed
    }
    note [format "    marker at (%.2f, %.2f) - (%.2f, %.2f): %s by the checker on the written database" \
      $x0 $y0 $x1 $y1 [expr {$found ? "found again" : "not found"}]]
  }
  return $confirmed
}

# Rounds first .. rounds-1. After each round's route the database is saved
# as 5_3_eco_spot.odb and the marker report copied with the call's label and
# the round, so that a stopped stage resumes there (ECO_DRT_RESUME=spot).
proc clear_violation_spots {report first rounds halo label} {
  global out_dir
  set block [ord::get_db_block]
  for {set round $first} {$round < $rounds} {incr round} {
    if {![file exists $report]} {
      return 0
    }
    set markers [violation_markers $report]
    set boxes [violation_boxes $report]
    if {[llength $boxes] == 0} {
      return 0
    }
    if {[confirmed_markers $report] == 0} {
      note [format "  detailed route: %d markers in the router's report, none found again in the database (%s)" \
        [llength $boxes] $label]
      return 0
    }
    set moved [insts_near $boxes 0.5]
    if {$round == 0} {
      set padding 2
      set reach $halo
    } else {
      set padding 4
      set reach [expr {2 * $halo}]
      foreach inst [marker_net_insts $markers 20.0] {
        if {$inst ni $moved} {
          lappend moved $inst
        }
      }
    }
    set around [insts_near $boxes $reach]
    set names {}
    foreach inst $moved {
      lappend names "[$inst getName] ([[$inst getMaster] getName] at [join [$inst getLocation] ,])"
    }
    start_incremental_keeping_guides
    foreach inst $moved {
      dpl::set_padding_inst $inst $padding $padding
    }
    legalize_only $moved
    foreach inst $moved {
      dpl::set_padding_inst $inst 0 0
    }
    set nets [signal_nets_of [concat $moved $around]]
    foreach net $nets {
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
    note [format "  detailed route left %d markers (%s, round %d): %d cells under them moved with %d sites each side (%s), %d nets within %.0f um routed again" \
      [llength $boxes] $label $round [llength $moved] $padding [join $names "; "] [llength $nets] $reach]
    end_incremental_keeping_guides
    detailed_route \
      -output_drc $report \
      -droute_end_iter $::drt_end_iter \
      -verbose 1
    write_db $out_dir/5_3_eco_spot.odb
    file copy -force $report [file rootname $report]_${label}_$round.rpt
  }
  set left [llength [violation_boxes $report]]
  set confirmed [confirmed_markers $report]
  note [format "  detailed route: %d markers left in the router's report, %d of them found again in the database" $left $confirmed]
  return $confirmed
}

# Violations left: their spots as above (routing only the nets with
# violations again did not clear them in run 14)
clear_violation_spots $out_dir/eco_violations.rpt [expr {$resume_mode eq "spot" ? 1 : 0}] 2 5 route

antenna_rounds $out_dir eco_antennas $out_dir/eco_violations.rpt

# The diode rounds' routes stop at the same bound; in run 13 it was outline
# A's first diode round that went on with one violation. Spots that they
# leave get the same treatment.
clear_violation_spots $out_dir/eco_violations.rpt 0 2 5 antenna
report_detours $changed

check_port_nets $block
write_db $out_dir/5_3_eco.odb

# ----------------------------------------------------------------------------
# Figures after the repair, on wires extracted again
# ----------------------------------------------------------------------------

extract_and_read $out_dir eco

# The SDC is read once the wires are extracted, as in the repair stage
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_corner_slack $summary "after repair, extracted"
report_typical
report_electrical "after repair, extracted"

set handle [open $out_dir/eco_timing.rpt w]
close $handle
foreach corner {slow typ fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 >> $out_dir/eco_timing.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 >> $out_dir/eco_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout >> $summary
report_design_area >> $summary

