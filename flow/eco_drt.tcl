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
set resume [expr {[info exists ::env(ECO_DRT_RESUME)] && $::env(ECO_DRT_RESUME) eq "1"}]

read_kit_views
read_eco_corner_views
read_db $out_dir/[expr {$resume ? "5_3_eco_drt.odb" : "5_3_eco_grt.odb"}]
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

# The repair's routes stop after 40 iterations, and the nets that they left
# with violations get a new global route and a route of their own. In run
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
}

# Nets left with violations get a new global route (flow/antenna.tcl)
reroute_violation_nets $out_dir/eco_violations.rpt 2

antenna_rounds $out_dir eco_antennas $out_dir/eco_violations.rpt

# The diode rounds' routes stop at the same bound; in run 13 it was outline
# A's first diode round that went on with one violation. Nets that they
# leave with violations are routed again as above.
reroute_violation_nets $out_dir/eco_violations.rpt 2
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

