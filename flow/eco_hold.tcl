# ----------------------------------------------------------------------------
# eco_hold.tcl : delay cells at the hold misses left after the repair stage
# ----------------------------------------------------------------------------

# The repair stage (flow/eco.tcl) repairs hold on placement estimates with a
# 0.05 ns margin at all three corners, and its detailed route then moves the
# wires again: on the third start of run 12, outline A missed hold at
# tt_025C_1v80 by 0.5 ps on one endpoint (u_sequencer.fw_sym_count[4]_reg to
# u_forward.u_far_regen.sym_limit[4]_reg) while ss and ff passed. Here, on
# the repaired database and its extraction, each endpoint that misses hold
# at any corner gets a delay cell in front of its pin, if its setup slack at
# ss leaves room; the cell is legalized with every other cell locked, the
# two nets are routed again, and the figures are reported on wires
# extracted again.

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl
source $flow_dir/antenna.tcl
source $flow_dir/eco_common.tcl

set out_dir $::env(OUT_DIR)
set summary $out_dir/eco_hold_summary.rpt
file delete $summary

read_kit_views
read_eco_corner_views
read_db $out_dir/5_3_eco.odb
set block [ord::get_db_block]

set_wire_values
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc read_stage_views {} {
  global out_dir
  foreach corner {slow typ fast} {
    read_spef -corner $corner $out_dir/eco_$corner.spef
  }
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}
read_stage_views
report_corner_slack $summary "after the repair stage, extracted"
report_typical

# Hold is met with this margin where a cell is added
set hold_target_ns 0.03
# Setup slack at ss that an endpoint must keep after its cell
set setup_reserve_ns 0.5

# Delay cells by the hold they must add: a buf_1 adds about 0.05 ns at tt,
# dlygate4sd1_1 about 0.25 ns and dlygate4sd3_1 about 0.55 ns (the kit's
# tt tables at light load)
proc hold_cell {needed_ns} {
  if {$needed_ns <= 0.04} {
    return sky130_fd_sc_hd__buf_1
  } elseif {$needed_ns <= 0.2} {
    return sky130_fd_sc_hd__dlygate4sd1_1
  }
  return sky130_fd_sc_hd__dlygate4sd3_1
}

# Endpoints that miss hold at any corner, with their worst slack
set misses [dict create]
foreach corner {slow typ fast} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 \
                      -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 0]} {
      dict set misses $name [list $slack $corner]
    }
  }
}
note [format "  hold misses: %d endpoints" [dict size $misses]]

start_incremental_keeping_guides
set added {}
set changed [dict create]
dict for {name entry} $misses {
  lassign $entry slack corner
  set pin [get_pins $name]
  set setup_ends [find_timing_paths -path_delay max -corner slow -to $pin -endpoint_path_count 1]
  set setup_slack [expr {[llength $setup_ends] ? [get_property [lindex $setup_ends 0] slack] : 1e9}]
  set needed [expr {$hold_target_ns - $slack}]
  set master_name [hold_cell $needed]
  if {$setup_slack < $setup_reserve_ns} {
    note [format "    %s: hold %.4f ns at %s left, setup slack %.3f ns at ss" $name $slack $corner $setup_slack]
    continue
  }
  # The timer's names drop the database's escapes ("sym_limit[4]_reg"
  # against "sym_limit\[4\]_reg"): the cell is found through the timer
  set sta_inst [$pin instance]
  set inst [expr {$sta_inst ne "NULL" ? [sta::sta_to_db_inst $sta_inst] : "NULL"}]
  set iterm [expr {$inst ne "NULL" ? [$inst findITerm [get_property $pin lib_pin_name]] : "NULL"}]
  set net [expr {$iterm ne "NULL" ? [$iterm getNet] : "NULL"}]
  if {$net eq "NULL" || [$iterm isOutputSignal]} {
    note [format "    %s: hold %.4f ns at %s left, not a cell input the database names" $name $slack $corner]
    continue
  }
  set cell [cell_before_pin [[ord::get_db] findMaster $master_name] eco_hold_ eco_hold_net_ $iterm]
  set out [$iterm getNet]
  lappend added $cell
  dict set changed [$net getName] $net
  dict set changed [$out getName] $out
  note [format "    %s: hold %.4f ns at %s, setup slack %.3f ns at ss: %s (%s)" \
    $name $slack $corner $setup_slack [$cell getName] $master_name]
}

# A tie cell (conb_1) keeps one site free on each side from placement on
# (set_placement_padding above). The repair stage's diode rounds place their
# diodes without that padding: in run 16, outline B's repair route left
# ANTENNA_2176 abutting the tie cell _140927_ and the placement check below
# stopped the stage. Each tie cell whose padded box reaches another cell is
# legalized again with the delay cells and its nets are routed again.
proc tie_cells_without_padding {} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $site}]
    set x1 [expr {[$box xMax] + $site}]
    foreach entry [dict get $by_row [$box yMin]] {
      lassign $entry a0 a1 other
      if {$other ne $inst && $a0 < $x1 && $a1 > $x0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
set ties [tie_cells_without_padding]
foreach inst $ties {
  lappend added $inst
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
      lappend names [$net getName]
    }
  }
  note [format "    tie cell %s at %s without its padding: placed again, nets %s routed again" \
    [$inst getName] [join [$inst getLocation] ,] [join $names ", "]]
}
global_connect

# Only the new cells and those tie cells move (flow/antenna.tcl)
legalize_only $added
check_placement -verbose

foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
end_incremental_keeping_guides
note [format "  %d delay cells added, %d tie cells placed again, %d nets routed again" \
  [expr {[llength $added] - [llength $ties]}] [llength $ties] [dict size $changed]]

if {[llength $added]} {
  route_with_access_retries $out_dir/eco_hold_route.log $out_dir/eco_hold_violations.rpt
  reroute_violation_nets $out_dir/eco_hold_violations.rpt 2
  antenna_rounds $out_dir eco_hold_antennas $out_dir/eco_hold_violations.rpt
}
check_port_nets $block
write_db $out_dir/5_4_eco_hold.odb

# ----------------------------------------------------------------------------
# Figures on wires extracted again
# ----------------------------------------------------------------------------

extract_and_read $out_dir eco_hold
report_corner_slack $summary "after the delay cells, extracted"
report_typical
report_electrical "after the delay cells, extracted"
