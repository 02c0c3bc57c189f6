# ----------------------------------------------------------------------------
# eco.tcl : repair on the routed database, with extracted parasitics
# ----------------------------------------------------------------------------

# The routed wires' parasitics come from flow/extract.tcl. Runs of buffers on
# failing setup paths are removed and their nets buffered again. The clock
# fixes come next: port registers that the tree clocks early get a delay cell
# on their clock pin, and late ones move up their leaf wire
# (flow/eco_clock.tcl). Then slew,
# capacitance, setup and hold are repaired. Cells that repair did not add or
# change are locked while the new ones are legalized, abutted pairs that
# break the kit's npc.2 rule are pulled apart, and only the nets whose pins
# or wires changed are globally routed again; flow/eco_drt.tcl routes them
# in detail.

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl
source $flow_dir/antenna.tcl
source $flow_dir/eco_guides.tcl
source $flow_dir/eco_common.tcl

set out_dir $::env(OUT_DIR)
set summary $out_dir/eco_summary.rpt
file delete $summary

read_kit_views
read_eco_corner_views
read_db $out_dir/5_2_route.odb
set block [ord::get_db_block]

set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Parasitics of the routed wires come from flow/extract.tcl, which runs in a
# session of its own: extraction reorders every net's wire, and the detailed
# router read the reordered wires of untouched nets as shorts.
proc read_extracted {} {
  global out_dir
  foreach corner {slow typ fast} {
    read_spef -corner $corner $out_dir/5_2_route_$corner.spef
  }
}

read_extracted

# The SDC is read once the wires are extracted: its port budgets count from
# the register nearest the mean clock arrival, which is chosen as it is read.
# Read before extraction, that choice left fast-corner hold on the soft-symbol
# inputs 29 ps better here than in sign-off (outline A).
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

report_corner_slack $summary "routed, extracted"
report_typical
report_electrical "routed, extracted"

# State before the repair: master, location and orientation of every
# instance, and the pins on every signal net
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
# The global-route stage's guides of every net, and the net that held each
# pin, for the guides of the nets that the repair changes
# (flow/eco_guides.tcl)
set saved_guides [save_net_guides $block]
set pin_owner [pin_owners $pins_before]
note [format "  guides of %d nets kept for the changed nets' ancestors" [dict size $saved_guides]]

# Wires that the detailed router cannot read back: one with a segment that is
# neither horizontal nor vertical, or with a wire extension (POINT_EXT). The
# router's reader mistakes a turn onto an extended point for a diagonal and
# stops with DRT-1010 on nets that the repair did not touch, which stopped
# the first runs of this stage on outline B. Such nets are routed again.
proc unreadable_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      return 1
    }
    if {$op == $odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && [lindex $point 0] != [lindex $previous 0]
          && [lindex $point 1] != [lindex $previous 1]} {
        return 1
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    }
  }
  return 0
}

# The incremental global route works among the routed nets' guides, on the
# full capacity of each layer. With the global-route stage's reductions
# (0.45, 0.35, 0.10 and 0.10 on met1 to met4) it ended with congestion on
# run 10's outline B, 50 of the nets it routed again came back 4.6 to
# 6.3 mm long where they had been 0.1 to 0.3 mm (up to 1.0 pF, slow-corner
# setup -8.7 ns), and the detailed route kept 10 shorts with an SRAM's
# obstruction. On the full capacity (run 11, outline B) the detailed route
# ended clean, but the global route still ended with congestion and 177
# nets came back over four times their half perimeter (up to 4.2 mm, setup
# -13.1 ns): the detours come from the crowded logic clusters, not from the
# reductions. The ancestors' guides below take those nets back to their
# old corridors (run 12).
set_global_routing_layer_adjustment met1 0
set_global_routing_layer_adjustment met2 0
set_global_routing_layer_adjustment met3 0
set_global_routing_layer_adjustment met4 0

# repair_design rebuffers a net on placement estimates, which take the
# straight Steiner tree, even where the net's extracted slew is over the
# limit. After the stage on run 10's outline A, 282 nets were over the
# slew limit, 195 of them nets that run 10 already had. Of those driven by a
# buf_12, buf_16 or clkbuf_16 (120 nets), the slew at ss grew as k L^2 with
# the routed length L, k from 2.2e-7 (10%) over 3.9e-7 (median) to 7.6e-7
# ns/um^2 (90%), and the routes ran 1.0 (10%), 1.67 (median) and 3.4 (90%)
# times the nets' half perimeters (run 12). A slew of 0.45 ns (the limit
# less the 10% margin) at k = 7.6e-7 allows 770 um of route, which at the
# median ratio of 1.67 is 460 um of estimate: the repair buffers every
# wire longer than 450 um. The bound applies only to the nets still over
# the slew limit on their extracted wires after the first repair: applied
# to the whole design (second start of run 12) it buffered 1,060 nets on
# outline A, most of them within the limit, and the detailed route of the
# 7,935 changed nets did not converge (1,765 violations, mostly shorts,
# after ten iterations).
set eco_max_wire_um 450

# Nets with a pin over the slew limit, from the timer's violator report
proc slew_violating_nets {report} {
  report_check_types -max_slew -violators > $report
  set nets [dict create]
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    # The database's name, with its escapes: the timer's drops them
    # ("pass_taps[124]" against "pass_taps\[124\]"), and such a net was
    # held from the long-net repair on outline A's third start of run 12
    if {$net ne ""} {
      dict set nets [[sta::sta_to_db_net $net] getName] 1
    }
  }
  close $handle
  return [dict keys $nets]
}

# Long-wire buffering of those nets alone: every other signal net is kept
# from repair (dont-touch) while repair_design runs with the bound.
proc repair_long_nets {max_wire_um report} {
  set block [ord::get_db_block]
  set violating [slew_violating_nets $report]
  set targets [dict create]
  foreach name $violating {
    dict set targets $name 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    if {![dict exists $targets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  note [format "  long nets: %d nets over the slew limit after repair, the others (%d) held" \
    [llength $violating] [llength $held]]
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_um
  foreach net $held {
    $net setDoNotTouch 0
  }
  report_electrical "after the long nets' repair"
}
# ----------------------------------------------------------------------------
# Buffer chains on failing setup paths
# ----------------------------------------------------------------------------

# Runs of three or more buffers on paths with less than 0.3 ns of slack
# (flow/common.tcl) are removed and their nets buffered again. Taken on the
# failing paths alone, the step left outline A's run of 33 clkbuf_1 and
# clkbuf_2 cells from u_smoother.st_we_reg to u_state0's din0[8] (+0.06 ns
# on run 10's routes), which the repair around it then took to -0.47 ns
# (run 12, third start). On run 10's routes the margin takes 156 endpoints
# and 178 runs on A (25 and 29 without it), 96 and 73 on B (23 and 9).
set buffer_run_margin_ns 0.3
lassign [failing_buffer_runs 3 $buffer_run_margin_ns] failing_ends chains
set chain_buffers [dict create]
set chain_nets [dict create]
foreach chain $chains {
  foreach name $chain {
    dict set chain_buffers $name 1
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set chain_nets [$net getName] 1
      }
    }
  }
}
note [format "  buffer chains: %d endpoints under the margin at the slow corner, %d runs of 3 or more buffers, %d buffers" \
  $failing_ends [llength $chains] [dict size $chain_buffers]]

# The buffers go before the incremental global route starts: removed under
# it, the router stops on the merged nets' loads (GRT-0703).
if {[dict size $chain_buffers] > 0} {
  remove_buffers {*}[dict keys $chain_buffers]
}

remove_fillers
global_route -start_incremental

# Each merged net is made again as a new net, which the router then routes
# from scratch; a net whose pins changed before the incremental start would
# keep its old route. The new net takes the old one's name: a port's net
# under another name is written to the netlist as a wire of its own, and
# the first starts of this stage (runs 11 and 12) left the scan_en port
# unread and the first buffer of its tree undriven (sign-off's structure
# and equivalence checks, run 12).
set merged 0
foreach name [dict keys $chain_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set fresh [odb::dbNet_create $block ${name}_eco]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  if {![$fresh rename $name]} {
    error "eco: merged net ${name}_eco cannot take the name $name back"
  }
  incr merged
}
check_port_nets $block
if {$merged > 0} {
  # The merged nets have no wires: they are buffered again on placement
  # estimates, and the routed nets then take their extracted values back.
  note [format "  %d merged nets made again" $merged]
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,buffer"
  read_extracted
  report_corner_slack $summary "after chain removal, extracted and estimated"
  report_typical
}

# ----------------------------------------------------------------------------
# Clock fixes
# ----------------------------------------------------------------------------

source $flow_dir/eco_clock.tcl
source $flow_dir/clock_slew.tcl

# ----------------------------------------------------------------------------
# Data repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_long_nets $eco_max_wire_um $out_dir/eco_slew_violators.rpt
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

# ----------------------------------------------------------------------------
# Legalization of the new and changed cells
# ----------------------------------------------------------------------------

# Abutted pairs that break the kit's npc.2 rule, from flow/npc_pairs.py:
# the right cell of each such pair gets a site of padding on its left and is
# legalized again.
set npc_pairs [dict create]
set handle [open $::env(VIEW_DIR)/npc_pairs.txt]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [llength $line] != 3} {
    continue
  }
  dict set npc_pairs [join $line " "] 1
}
close $handle
if {[dict size $npc_pairs] == 0} {
  error "no npc pairs read from $::env(VIEW_DIR)/npc_pairs.txt"
}

proc npc_violations {} {
  global npc_pairs
  set starts [dict create]
  set found {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set starts "[$box yMin],[$box xMin]" $inst
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key "[$box yMin],[$box xMax]"
    if {![dict exists $starts $key]} {
      continue
    }
    set right [dict get $starts $key]
    set orientation [expr {[$inst getOrient] eq "MX" ? "FS" : "N"}]
    if {[dict exists $npc_pairs "[[$inst getMaster] getName] [[$right getMaster] getName] $orientation"]} {
      lappend found $right
    }
  }
  return $found
}

# Unchanged cells are locked, so that only the new and resized ones move.
# Tie cells stay free: antenna diodes placed after the last legalization
# can sit inside their padding, which the placer then restores.
set padded [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  set violations [npc_violations]
  if {$pass > 0 && [llength $violations] == 0} {
    break
  }
  foreach inst $violations {
    dict set padded [$inst getName] $inst
  }
  note [format "  placement pass %d: %d abutted pairs break npc.2" $pass [llength $violations]]
  if {[dict size $padded] > 0} {
    set_placement_padding -instances [get_cells [dict keys $padded]] -left 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
        && ![dict exists $padded $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set violations [npc_violations]
note [format "  after legalization: %d abutted pairs break npc.2" [llength $violations]]
check_placement -verbose

# Nets to route again: every signal net on a new, resized, moved or turned
# cell, every net whose pins changed, every net without wires and every net
# whose wires the router cannot read back.
set changed [dict create]
set touched_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
set rewired 0
set unrouted 0
set unreadable 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
    incr rewired
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set changed $name $net
      incr unrouted
    }
  } elseif {[unreadable_wire $wire]} {
    dict set changed $name $net
    incr unreadable
  }
}
foreach net [dict values $changed] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note [format "  %d cells added, resized, moved or turned; nets with changed pins %d, without wires %d, with wires the router cannot read %d; %d nets to route again" \
  $touched_cells $rewired $unrouted $unreadable [dict size $changed]]

global_route -end_incremental -allow_congestion \
  -congestion_report_file $out_dir/eco_congestion.rpt
global_connect

# The incremental route has no room among the routed nets in the crowded
# logic clusters, and sent some nets round them for millimetres (section 4
# of the run 11 record: up to 6.3 mm for pins 65 x 30 um apart). A net
# whose new guides reach more than 1.25 times as far as its ancestors'
# guides, plus two gcells, takes those, with stubs to the pins outside them
# (flow/eco_guides.tcl).
# Giving back only a net's own old guides, where they covered every pin,
# took run 10's outline B from -13.06 to -9.17 ns, and left 168 nets whose
# pins the repair had moved or added on their detours (run 11).
lassign [ancestor_guides_for_detours $block $changed $saved_guides $pin_owner] \
  replaced kept stubs orphans crossing unjoined
note [format "  guides over 1.25 times their ancestors' extent: %d nets given the ancestors' guides (%d stubs to pins outside them, %d nets without ancestors on their pins' rectangle), %d kept the incremental route's, %d kept them where a stub or rectangle would reach over a macro, %d where the ancestors' guides would leave a pin unjoined" \
  $replaced $stubs $orphans $kept $crossing $unjoined]
write_guides $out_dir/eco_route.guide
write_db $out_dir/5_3_eco_grt.odb
