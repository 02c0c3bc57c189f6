# ----------------------------------------------------------------------------
# compare_pins.tcl : block pins of outline A against outline B
# ----------------------------------------------------------------------------

set kit_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set view_dir build/pcc/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}

set failures 0

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc give_up {text} {
  puts "FAIL  pin comparison could not run: $text"
  exit 2
}

# Kit views
set sram_lefs [glob -nocomplain $view_dir/*.lef]
if {[llength $sram_lefs] == 0} {
  give_up "no SRAM LEF in $view_dir"
}
read_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_dir/lef/sky130_fd_sc_hd.lef
foreach lef $sram_lefs {
  read_lef $lef
}
set kit_tech [[ord::get_db] getTech]

# Databases
# Each outline goes into its own database, so that both blocks are open at
# once. The kit technology above is the reference for layers and units.
proc open_block {variable} {
  global kit_tech
  if {![info exists ::env($variable)]} {
    give_up "$variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    give_up "$variable: $path not found"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    give_up "$variable: $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    give_up "$variable: $path holds no block"
  }
  if {[$db getDbuPerMicron] != [$kit_tech getDbUnitsPerMicron]} {
    give_up "$variable: $path has [$db getDbuPerMicron] units per um, the kit [$kit_tech getDbUnitsPerMicron]"
  }
  return [$chip getBlock]
}

set block_a [open_block A_ODB]
set block_b [open_block B_ODB]
set dbu [$kit_tech getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Pin shapes relative to the die's lower-left corner, with their edge
proc pin_table {block label} {
  global kit_tech
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set table [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    # Supply pins are the power grid's met5 straps inside the die, which the
    # narrower outline cuts shorter; they are counted, not compared.
    if {[$bterm getSigType] in {POWER GROUND}} {
      puts "note  $label $name is a supply pin on the grid, not compared"
      continue
    }
    set shapes {}
    set edge ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set kit_layer [$kit_tech findLayer $layer]
        if {$kit_layer eq "NULL" || [$kit_layer getType] ne "ROUTING"} {
          fail "$label $name is on $layer, not a routing layer of the kit"
        }
        lappend shapes [list $layer [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
          [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
        if {[$box yMin] == [$die yMin]} {
          set edge south
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
        } elseif {[$box xMin] == [$die xMin]} {
          set edge west
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
        }
      }
    }
    if {[llength $shapes] == 0} {
      fail "$label $name has no pin shape"
      continue
    }
    if {$edge eq ""} {
      fail "$label $name does not touch the die boundary"
      continue
    }
    dict set table $name [list $edge [lsort $shapes]]
  }
  return $table
}

proc show {shapes} {
  set text {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    lappend text "$layer ([um $x0], [um $y0])-([um $x1], [um $y1])"
  }
  return [join $text ", "]
}

set pins_a [pin_table $block_a A]
set pins_b [pin_table $block_b B]

# Die height
set die_a [$block_a getDieArea]
set die_b [$block_b getDieArea]
set height_a [expr {[$die_a yMax] - [$die_a yMin]}]
set height_b [expr {[$die_b yMax] - [$die_b yMin]}]
puts [format "die A     %10s x %10s um" [um [expr {[$die_a xMax] - [$die_a xMin]}]] [um $height_a]]
puts [format "die B     %10s x %10s um" [um [expr {[$die_b xMax] - [$die_b xMin]}]] [um $height_b]]
if {$height_a != $height_b} {
  fail "die height [um $height_b] um in B, [um $height_a] um in A"
}

# Pin sets
foreach name [lsort -dictionary [dict keys $pins_a]] {
  if {![dict exists $pins_b $name]} {
    fail "$name in A only"
  }
}
foreach name [lsort -dictionary [dict keys $pins_b]] {
  if {![dict exists $pins_a $name]} {
    fail "$name in B only"
  }
}

# South, west and north pins: same shape and layer
set east_a {}
set east_b {}
array set edge_count {south 0 west 0 north 0 east 0}
foreach name [lsort -dictionary [dict keys $pins_a]] {
  if {![dict exists $pins_b $name]} {
    continue
  }
  lassign [dict get $pins_a $name] edge_a shapes_a
  lassign [dict get $pins_b $name] edge_b shapes_b
  incr edge_count($edge_a)
  if {$edge_a ne $edge_b} {
    fail "$name on the $edge_a edge in A, the $edge_b edge in B"
    continue
  }
  if {$edge_a eq "east"} {
    lappend east_a [list $name [lindex $shapes_a 0 2] [lindex $shapes_a 0 0]]
    lappend east_b [list $name [lindex $shapes_b 0 2] [lindex $shapes_b 0 0]]
  } elseif {$shapes_a ne $shapes_b} {
    fail "$name ($edge_a) A [show $shapes_a], B [show $shapes_b]"
  }
}

# East pins: same order from south to north, same layer
set east_a [lsort -integer -index 1 $east_a]
set east_b [lsort -integer -index 1 $east_b]
for {set index 0} {$index < [llength $east_a]} {incr index} {
  lassign [lindex $east_a $index] name_a y_a layer_a
  lassign [lindex $east_b $index] name_b y_b layer_b
  if {$name_a ne $name_b} {
    fail "east position $index holds $name_a in A, $name_b in B"
  } elseif {$layer_a ne $layer_b} {
    fail "$name_a (east) on $layer_a in A, $layer_b in B"
  }
}

set total [dict size $pins_a]
puts [format "pins      %d in A, %d in B: %d south, %d west, %d north, %d east" \
  $total [dict size $pins_b] $edge_count(south) $edge_count(west) $edge_count(north) $edge_count(east)]
if {$failures == 0} {
  puts "pin comparison passed"
  exit 0
}
puts "pin comparison FAILED: $failures differences"
exit 1
