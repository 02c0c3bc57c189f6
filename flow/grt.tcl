# ----------------------------------------------------------------------------
# grt.tcl : global routing, repair on routed wires, antennas
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

set out_dir $::env(OUT_DIR)
set summary $out_dir/grt_summary.rpt
file delete $summary

read_kit_views
read_corner_views
read_db $out_dir/4_cts.odb

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Overflow in a congestion report: tracks and gcells
proc report_overflow {file title report} {
  set overflow 0
  set regions 0
  if {[file exists $report]} {
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[regexp {overflow:([0-9]+)} $line -> amount]} {
        incr overflow $amount
        incr regions
      }
    }
    close $handle
  }
  set handle [open $file a]
  puts $handle [format "  overflow %d tracks in %d gcells (%s)" $overflow $regions [file tail $report]]
  close $handle
}

# Capacity left to the global router, per layer. The lower layers keep more
# room for pin access, which speeds detailed routing.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Electrical repair with margins, on placement estimates
# Extracted wires read 5 to 13% above the global-route estimate on nets of
# 10 fF and more (outline B, median), so slew and capacitance keep 20%
# margin. It runs before routing: on global-route parasitics each repaired
# net is routed again at once, and with the margins repair_design was still
# in its first pass after 80 minutes (run 9).
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect
detailed_placement
report_corner_slack $summary "electrical repair, placement estimates"

# The clock tree's non-default rules stopped the maze router with a heap
# underflow on a clock net (GRT-0183), so the rules are taken off.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

pin_access
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $out_dir/grt_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack $summary "global route"
report_overflow $summary "global route" $out_dir/grt_congestion.rpt

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# The clock branches are balanced by the clock-tree stage (flow/branches.tcl)
# and the port registers and clock slew by the post-route repair stage on the
# routed wires (flow/eco.tcl). Balancing the branches and moving the port
# registers here as well, after the first global route, took hold at the first
# route on outline A from -0.466 to +0.046 ns, but setup after the antenna
# repair from -0.373 to -0.798 ns on A and from -0.788 to -1.576 ns on B,
# since capture branches of the worst paths moved (runs/closure_run10.rst,
# sections 4.2 and 4.3; run 13). The repair stage since closes the clock
# checks and hold on routed wires (run 12), so this stage no longer does.
# It also left, on the first clean-checkout run of that version (run 13),
# three of the clock-tree stage's late buffers driving nothing, on which the
# detailed router stopped.

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The router keeps the routes of repaired nets up to date. Legalized cells
# are then routed again in full: an incremental route (-end_incremental)
# stopped with GRT-0232 on both outlines, with or without overflow left, and
# whatever -allow_congestion said. Overflow is reported, and detailed routing
# must clear it.
repair_design
repair_timing -setup -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
global_connect
detailed_placement
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $out_dir/grt_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slack $summary "after repair"
report_overflow $summary "after repair" $out_dir/grt_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The margin leaves room for the detailed router's longer wires. The repair
# routes incrementally, which can stop as above; the stop is reported, and
# the rounds after detailed routing repair what is left.
if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion} message]} {
  set handle [open $summary a]
  puts $handle "antenna repair stopped: $message"
  close $handle
}
global_connect
check_placement -verbose
check_antennas -report_file $out_dir/grt_antennas.rpt

estimate_parasitics -global_routing
report_corner_slack $summary "after antenna repair"

write_guides $out_dir/route.guide
write_db $out_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set handle [open $out_dir/grt_timing.rpt w]
close $handle
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 >> $out_dir/grt_timing.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 >> $out_dir/grt_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout >> $summary
report_design_area >> $summary
