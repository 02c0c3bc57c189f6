# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, blockages, taps, tracks and pins
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/settings.tcl

set outline $::env(OUTLINE)
set out_dir $::env(OUT_DIR)

read_kit_views
read_verilog $::env(NETLIST)
link_design pcc_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Starting area: standard cells and macros of the scan netlist
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_area [expr {$cell_area + $macro_area}]

# Outline A sets the height; outline B keeps it and moves the east edge in.
set core_height [expr {$row_height * round(sqrt($start_area / $start_utilization(a) / $aspect_a) / $row_height)}]
foreach name {a b} {
  set width [expr {$start_area / $start_utilization($name) / $core_height}]
  set core_width($name) [expr {$site_width * round($width / $site_width)}]
}
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width($outline)}]
set core_y1 [expr {$core_y0 + $core_height}]
set narrow_x1 [expr {$core_x0 + $core_width(b)}]

initialize_floorplan \
  -site unithd \
  -die_area  [list 0 0 [expr {$core_x1 + $die_margin_x}] [expr {$core_y1 + $die_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks at the kit's pitches
set handle [open $kit_dir/../libs.tech/openlane/sky130_fd_sc_hd/tracks.info]
while {[gets $handle line] >= 0} {
  lassign $line layer direction offset pitch
  set track($layer,$direction) [list $offset $pitch]
}
close $handle
foreach layer {li1 met1 met2 met3 met4 met5} {
  lassign $track($layer,X) x_offset x_pitch
  lassign $track($layer,Y) y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc find_macro {master_name instance_pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $instance_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $instance_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Site column at or beyond x, in the given direction
proc site_x {x direction} {
  global core_x0 site_width
  set steps [expr {($x - $core_x0) / $site_width}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$core_x0 + $steps * $site_width}]
}

# Row for a macro's lower edge at or beyond y, in the given direction.
# The nearest row whose top edge lies within 0.6 um of 0.8 um above a
# multiple of 6.9 um is taken (such SRAM columns routed where others
# overflowed), else the best of the next twelve rows.
proc macro_row {y height direction} {
  global core_y0 row_height top_edge_grid top_edge_offset top_edge_tolerance
  set steps [expr {($y - $core_y0) / $row_height}]
  if {$direction eq "up"} {
    set first [expr {int(ceil($steps - 1e-6))}]
    set step 1
  } else {
    set first [expr {int(floor($steps + 1e-6))}]
    set step -1
  }
  set best_y ""
  set best_error 0
  for {set count 0} {$count < 12} {incr count} {
    set candidate [expr {$core_y0 + ($first + $step * $count) * $row_height}]
    set top [expr {$candidate + $height}]
    set error [expr {fmod($top - $top_edge_offset + 100 * $top_edge_grid, $top_edge_grid)}]
    set error [expr {min($error, $top_edge_grid - $error)}]
    if {$error <= $top_edge_tolerance} {
      return $candidate
    }
    if {$best_y eq "" || $error < $best_error} {
      set best_y $candidate
      set best_error $error
    }
  }
  return $best_y
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set frame_master sky130_sram_2kbyte_1rw1r_32x512_8
set soft_master  sky130_sram_1kbyte_1rw1r_32x256_8
set frame_width  [um [[[$block getDataBase] findMaster $frame_master] getWidth]]
set frame_height [um [[[$block getDataBase] findMaster $frame_master] getHeight]]
set soft_width   [um [[[$block getDataBase] findMaster $soft_master] getWidth]]
set soft_height  [um [[[$block getDataBase] findMaster $soft_master] getHeight]]

# Frame banks: two rows of three along the north edge, from the west edge.
# The upper row is mirrored so that both rows face their read ports (dout1)
# into one shared channel; the lower row's write port faces the logic below.
set upper_y [macro_row [expr {$core_y1 - $north_strip - $frame_height}] $frame_height down]
set lower_y [macro_row [expr {$upper_y - $read_channel - $frame_height}] $frame_height down]
set column_x $core_x0
foreach index {0 1 2} {
  put_macro [find_macro $frame_master "*u_frame_banks*u_comp$index*u_macro"] $column_x $upper_y MX
  put_macro [find_macro $frame_master "*u_frame_banks*u_ref$index*u_macro"]  $column_x $lower_y R0
  set frame_x($index) $column_x
  set column_x [site_x [expr {$column_x + $frame_width + $channel}] up]
}
set frame_east [expr {$frame_x(2) + $frame_width}]

# State banks: a column near the east of the narrow outline, above the
# cancelled-sample pins, facing their read ports into a shared channel. The
# read port's address pins face east, so the column leaves room for logic
# and wires between it and the narrow outline's edge: at 60 um, placement
# repair strung about 50 buffers on each address bit over the upper bank.
set state_x  [site_x [expr {$narrow_x1 - $state_east_room - $frame_width}] down]
set state0_y [macro_row [expr {$core_y0 + $south_corridor}] $frame_height up]
set state1_y [macro_row [expr {$state0_y + $frame_height + $read_channel}] $frame_height up]
put_macro [find_macro $frame_master "*u_state0*u_macro"] $state_x $state0_y R0
put_macro [find_macro $frame_master "*u_state1*u_macro"] $state_x $state1_y MX

# Soft banks: side by side west of the state banks, write ports facing the
# soft-symbol pins below, read ports facing the forward engine above.
set soft1_x [site_x [expr {$state_x - $channel - $soft_width}] down]
set soft0_x [site_x [expr {$soft1_x - $channel - $soft_width}] down]
set soft_y  [macro_row [expr {$core_y0 + $south_corridor}] $soft_height up]
put_macro [find_macro $soft_master "*u_soft0*u_macro"] $soft0_x $soft_y R0
put_macro [find_macro $soft_master "*u_soft1*u_macro"] $soft1_x $soft_y R0

# Keep-outs around every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Soft blockages over the channel mouths, where the placer would otherwise
# pack logic that global routing then cannot pass.
proc soft_blockage {x0 y0 x1 y1} {
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
set upper_top [expr {$upper_y + $frame_height}]
set lower_top [expr {$lower_y + $frame_height}]
foreach index {0 1} {
  set gap_x0 [expr {$frame_x($index) + $frame_width}]
  set gap_x1 $frame_x([expr {$index + 1}])
  soft_blockage $gap_x0 $lower_y $gap_x1 $upper_top
}
soft_blockage $frame_east $lower_top [expr {$frame_east + $read_channel}] $upper_y
soft_blockage [expr {$soft0_x + $soft_width}] $soft_y $soft1_x [expr {$soft_y + $soft_height}]
soft_blockage [expr {$soft1_x + $soft_width}] $soft_y $state_x [expr {$soft_y + $soft_height}]

# The state banks' read channel filled with logic and overflowed at global
# route, so it is kept clear but for its read registers (flow/place.tcl).
# A partial blockage there is a hard one to detailed placement, which then
# failed on the cells that global placement had put in it.
soft_blockage $state_x [expr {$state0_y + $frame_height}] [expr {$state_x + $frame_width}] $state1_y

# East of the state banks in outline B: 140 um of rows to the core edge.
# In run 14 global placement put 46 of the smoother's gain-multiplier
# registers there and 33 west of the column, so its nets crossed the
# column's read channel or went round the banks (3.6 mm for a 239 um half
# perimeter). The strip is kept for the drivers of the read port's side
# pins (addr1 and csb1 of each bank): soft-blocked but for a band beside
# each pin group.
set east_pin_band 40.0
if {$outline eq "b"} {
  set east_x0 [expr {$state_x + $frame_width + $macro_halo}]
  set east_y0 [expr {$state0_y - $macro_halo}]
  set east_y1 [expr {$state1_y + $frame_height + $macro_halo}]
  set bands {}
  foreach inst [list [find_macro $frame_master "*u_state0*u_macro"] [find_macro $frame_master "*u_state1*u_macro"]] {
    set edge [[$inst getBBox] xMax]
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok && $x > $edge - 5 * $dbu} {
        lappend ys [expr {$y / double($dbu)}]
      }
    }
    foreach y $ys {
      lappend bands [list [expr {$y - $east_pin_band / 2.0}] [expr {$y + $east_pin_band / 2.0}]]
    }
  }
  set bands [lsort -real -index 0 $bands]
  set y $east_y0
  foreach band $bands {
    lassign $band b0 b1
    if {$b0 > $y} {
      soft_blockage $east_x0 $y $narrow_x1 $b0
    }
    set y [expr {max($y, $b1)}]
  }
  if {$y < $east_y1} {
    soft_blockage $east_x0 $y $narrow_x1 $east_y1
  }
}

# Corridor under the soft banks
# Wirelength counts nothing for crossing a macro, so global placement put
# about 940 cells of the Kalman filter's sine and cosine lookup in the empty
# corridor under u_soft0, across the macro from their own registers, and
# global routing overflowed there by 546 tracks. The corridor is kept clear
# except for a band under each bank's write-data pins, for the soft-symbol
# writer.
set corridor_x0 [expr {$soft0_x - $macro_halo}]
set corridor_x1 [expr {$soft1_x + $soft_width + $macro_halo}]
set band_y0 [expr {$soft_y - $macro_halo - $soft_pin_band}]
set band_y1 [expr {$soft_y - $macro_halo}]
soft_blockage $corridor_x0 $core_y0 $corridor_x1 $band_y0
set band_x $corridor_x0
foreach x [list $soft0_x $soft1_x] {
  soft_blockage $band_x $band_y0 [expr {$x + $writer_band_x0}] $band_y1
  set band_x [expr {$x + $writer_band_x1}]
}
soft_blockage $band_x $band_y0 $corridor_x1 $band_y1

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -distance $tap_distance \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins sit on routing tracks at positions that do not depend on the outline's
# east edge, so south, west and north pins match in both outlines and east
# pins keep their order.
proc track_position {value layer direction} {
  global track
  lassign $track($layer,$direction) offset pitch
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc bus {name width} {
  set bits {}
  for {set index 0} {$index < $width} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

proc stream {name} {
  return [concat [bus ${name}_data 24] ${name}_valid ${name}_ready]
}

set south_pitch 8.0
set side_pitch  6.0

proc place_row {names edge start pitch} {
  global core_x1 core_y1 die_margin_x die_margin_y
  global pin_layer_horizontal_edge pin_layer_vertical_edge
  set die_x1 [expr {$core_x1 + $die_margin_x}]
  set die_y1 [expr {$core_y1 + $die_margin_y}]
  set position $start
  foreach name $names {
    switch $edge {
      south {
        set x [track_position $position $pin_layer_horizontal_edge X]
        place_pin -pin_name $name -layer $pin_layer_horizontal_edge -location [list $x 0] -pin_size {0.28 2.0} -force_to_die_boundary
      }
      north {
        set x [track_position $position $pin_layer_horizontal_edge X]
        place_pin -pin_name $name -layer $pin_layer_horizontal_edge -location [list $x $die_y1] -pin_size {0.28 2.0} -force_to_die_boundary
      }
      west {
        set y [track_position $position $pin_layer_vertical_edge Y]
        place_pin -pin_name $name -layer $pin_layer_vertical_edge -location [list 0 $y] -pin_size {2.0 0.3} -force_to_die_boundary
      }
      east {
        set y [track_position $position $pin_layer_vertical_edge Y]
        place_pin -pin_name $name -layer $pin_layer_vertical_edge -location [list $die_x1 $y] -pin_size {2.0 0.3} -force_to_die_boundary
      }
    }
    set position [expr {$position + $pitch}]
  }
}

proc centred_start {centre count pitch} {
  return [expr {$centre - ($count - 1) * $pitch / 2.0}]
}

# South: the demodulator's order, west to east
set soft_centre [expr {($soft0_x + $soft1_x + $soft_width) / 2.0}]
set canc_centre [expr {$state_x + $frame_width / 2.0}]
place_row [stream comp] south [expr {$core_x0 + 300.0}] $south_pitch
place_row [stream ref]  south [expr {$core_x0 + 300.0 + 26 * $south_pitch + 100.0}] $south_pitch
place_row [stream soft] south [centred_start $soft_centre 26 $south_pitch] $south_pitch
place_row [stream canc] south [centred_start $canc_centre 26 $south_pitch] $south_pitch

# West: the register ring, south to north
set ring_pins [concat [bus ring_in 8] ring_in_sof [bus ring_out 8] ring_out_sof ring_clk ring_rst_n]
place_row $ring_pins west [expr {$core_y0 + 300.0}] $side_pitch

# North: clock and reset above the channel between the first two frame columns
set clock_x [expr {($frame_x(0) + $frame_width + $frame_x(1)) / 2.0}]
place_row {clk rst_n} north $clock_x 10.0

# East: frame and status outputs, then scan, south to north, in the corridor
# below the state banks
set east_pins [concat \
  frm_p1_start frm_p2_start frm_pass frm_last [bus frm_tag 2] \
  sts_late sts_drop sts_stall sts_active \
  scan_en scan_mode [bus scan_in 8] [bus scan_out 8]]
place_row $east_pins east [expr {$core_y0 + 40.0}] $side_pitch

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set handle [open $out_dir/floorplan.rpt w]
puts $handle [format "%-28s %12.2f um2" "standard cells (scan)" $cell_area]
puts $handle [format "%-28s %12.2f um2" "macros" $macro_area]
puts $handle [format "%-28s %8.2f x %8.2f um" "die" [expr {$core_x1 + $die_margin_x}] [expr {$core_y1 + $die_margin_y}]]
puts $handle [format "%-28s %8.2f x %8.2f um at (%.2f, %.2f)" "core" $core_width($outline) $core_height $core_x0 $core_y0]
puts $handle [format "%-28s %12.2f %%" "starting utilization" [expr {100.0 * $start_area / ($core_width($outline) * $core_height)}]]
puts $handle [format "%-28s %8.2f um" "narrow outline core width" $core_width(b)]
puts $handle ""
puts $handle [format "%-40s %-6s %10s %10s %10s" instance orient x y top]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle [format "%-40s %-6s %10.2f %10.2f %10.2f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box yMax]]]
  }
}
close $handle

# Starting area for the floorplan check
odb::dbDoubleProperty_create $block start_cell_area $cell_area

write_db $out_dir/1_floorplan.odb
