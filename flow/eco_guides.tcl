# ----------------------------------------------------------------------------
# eco_guides.tcl : route guides for the nets that the repair stage changed
# ----------------------------------------------------------------------------

# The repair stage's incremental global route works among the routed nets'
# guides and finds no room in the crowded logic clusters: on run 10's routes
# it sent about 50 to 180 nets round them for millimetres (run 11). Giving a
# net back the global-route stage's guides mended those whose pins all lay
# inside them; a net whose pins the repair moved or added, or a net that the
# repair made (a split or merged net), kept its detour.
#
# Here a changed net's guides are built from the guides that the
# global-route stage gave its ancestors: the nets that held any of its pins
# before the repair, and the net of its own name. A pin outside them is
# joined to the nearest ancestor guide by a stub, one gcell wide at the pin
# and spanning the rectangle between the pin's gcell and that guide's
# nearest gcell, on met1 up to the guide's layer. A net without ancestors
# (one between two new buffers) gets the rectangle round its pins' gcells on
# met1 to met3. The detailed router found a route inside the ancestors'
# guides before the repair, and a repair cell sits on or beside its net.
# A stub or a pins' rectangle that reaches over an SRAM is no route: the
# macros block met1 to met4, and signals stay off met5. Such a net keeps
# the incremental route's guides, which go round the macro. In run 16's
# outline A, six nets of the long-net repair with buffers on either side of
# u_state1 or u_ref2 got guides straight across it, on met1 to met3, and
# the repair route kept 84 met1 and met2 shorts with the macros from its
# 30th iteration on.

# Guides of every signal net as the database holds them: name to a list of
# {layer via_layer x0 y0 x1 y1 congested}
proc save_net_guides {block} {
  set saved [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {[llength $guides]} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}

# Pin ("instance/terminal" or port name) to the net that held it
proc pin_owners {pins_by_net} {
  set owners [dict create]
  dict for {name pins} $pins_by_net {
    foreach pin $pins {
      dict set owners $pin $name
    }
  }
  return $owners
}

# Uniform gcell grid of the global route: origin and pitch in x and y
proc gcell_pitch {block} {
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "eco_guides: the database has no gcell grid"
  }
  return [list [lindex $xs 0] [expr {[lindex $xs 1] - [lindex $xs 0]}] \
               [lindex $ys 0] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
}

# The gcell that holds point x y, as x0 y0 x1 y1
proc gcell_at {grid x y} {
  lassign $grid ox px oy py
  set gx [expr {$ox + (($x - $ox) / $px) * $px}]
  set gy [expr {$oy + (($y - $oy) / $py) * $py}]
  return [list $gx $gy [expr {$gx + $px}] [expr {$gy + $py}]]
}

# Boxes of the macros, each less two gcells on every side, so that a guide
# in the gcells along a macro's edge, where its pins are, does not count as
# reaching over it
proc macro_boxes {block grid} {
  lassign $grid ox px oy py
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + 2 * $px}]
    set y0 [expr {[$box yMin] + 2 * $py}]
    set x1 [expr {[$box xMax] - 2 * $px}]
    set y1 [expr {[$box yMax] - 2 * $py}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  return $boxes
}

proc over_macro {box macros} {
  foreach macro $macros {
    if {[boxes_overlap $box $macro]} {
      return 1
    }
  }
  return 0
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# Box of every pin of a net: list of {x0 y0 x1 y1}
proc net_pin_boxes {net} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Centre of every pin of a net: list of {x y}
proc net_pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                         [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                         [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Guides for a changed net from its ancestors' guides, with stubs to the
# pins outside them. Returns the guide list and the number of stubs; -1
# for a net without ancestors, -2 (and no guides) where a stub or the
# pins' rectangle would reach over a macro.
proc ancestor_guides {net saved owners grid macros} {
  set tech [ord::get_db_tech]
  set layers {}
  foreach name {li1 met1 met2 met3 met4} {
    lappend layers [$tech findLayer $name]
  }
  lassign $layers li1 met1 met2 met3 met4
  set level [dict create li1 0 met1 1 met2 2 met3 3 met4 4]

  # Ancestors
  set ancestors [dict create]
  set name [$net getName]
  if {[dict exists $saved $name]} {
    dict set ancestors $name 1
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $owners $pin]} {
      dict set ancestors [dict get $owners $pin] 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[dict exists $owners [$bterm getName]]} {
      dict set ancestors [dict get $owners [$bterm getName]] 1
    }
  }
  set guides [dict create]
  foreach ancestor [dict keys $ancestors] {
    if {![dict exists $saved $ancestor]} {
      continue
    }
    foreach guide [dict get $saved $ancestor] {
      dict set guides [lrange $guide 0 5] [lindex $guide 6]
    }
  }

  set stubs 0
  set points [net_pin_points $net]
  if {[dict size $guides] == 0} {
    # No ancestor: the rectangle round the pins' gcells on met1 to met3
    set box {}
    foreach point $points {
      set cell [gcell_at $grid {*}$point]
      dict set guides [list $li1 $met1 {*}$cell] 0
      if {$box eq ""} {
        set box $cell
      } else {
        lassign $box x0 y0 x1 y1
        lassign $cell cx0 cy0 cx1 cy1
        set box [list [expr {min($x0, $cx0)}] [expr {min($y0, $cy0)}] \
                      [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}]]
      }
    }
    if {$box ne "" && [over_macro $box $macros]} {
      return [list {} -2]
    }
    if {$box ne ""} {
      dict set guides [list $met1 $met2 {*}$box] 0
      dict set guides [list $met2 $met3 {*}$box] 0
      dict set guides [list $met3 $met3 {*}$box] 0
    }
    set result [lmap {key congested} $guides {list {*}$key $congested}]
    return [list $result -1]
  }

  # Pins outside the ancestors' pin-level guides get a stub
  set routing {}
  set access {}
  dict for {key congested} $guides {
    set layer_name [[lindex $key 0] getName]
    if {$layer_name in {li1 met1}} {
      lappend access [lrange $key 2 5]
    }
    if {$layer_name ne "li1"} {
      lappend routing $key
    }
  }
  foreach point $points {
    lassign $point x y
    set cell [gcell_at $grid $x $y]
    set inside 0
    foreach box $access {
      if {[boxes_overlap $cell $box]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    # Nearest routing guide
    set best ""
    set best_distance 0
    foreach key $routing {
      lassign $key layer via x0 y0 x1 y1
      set dx [expr {$x < $x0 ? $x0 - $x : ($x >= $x1 ? $x - $x1 + 1 : 0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y >= $y1 ? $y - $y1 + 1 : 0)}]
      set distance [expr {$dx + $dy}]
      if {$best eq "" || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    lassign $best layer via x0 y0 x1 y1
    set tx [expr {min(max($x, $x0), $x1 - 1)}]
    set ty [expr {min(max($y, $y0), $y1 - 1)}]
    set target [gcell_at $grid $tx $ty]
    lassign $cell cx0 cy0 cx1 cy1
    lassign $target tx0 ty0 tx1 ty1
    set stub [list [expr {min($cx0, $tx0)}] [expr {min($cy0, $ty0)}] \
                   [expr {max($cx1, $tx1)}] [expr {max($cy1, $ty1)}]]
    if {[over_macro $stub $macros]} {
      return [list {} -2]
    }
    dict set guides [list $li1 $met1 {*}$cell] 0
    set top [expr {max(2, [dict get $level [$layer getName]])}]
    set stack [lrange $layers 1 $top]
    for {set i 0} {$i < [llength $stack]} {incr i} {
      set here [lindex $stack $i]
      set above [lindex $stack [expr {min($i + 1, [llength $stack] - 1)}]]
      dict set guides [list $here $above {*}$stub] 0
    }
    incr stubs
  }
  set result [lmap {key congested} $guides {list {*}$key $congested}]
  return [list $result $stubs]
}

# Total extent of a guide list: the longer side of each box, summed
proc guide_extent {guides} {
  set total 0
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1
    set total [expr {$total + max($x1 - $x0, $y1 - $y0)}]
  }
  return $total
}

proc net_guide_list {net} {
  return [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]
  }]
}

proc replace_guides {net guides} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 congested
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $via $rect $congested
  }
}

# Whether the guides join every pin of a net: each pin's box, widened by
# the given margin, meets a guide (the router joins a pin to a guide up to
# a gcell away), and those guides are one connected set, where two guides connect
# if they touch on one layer or overlap on adjacent layers. In run 16's
# outline B the ancestors' guides of u_state1.wdata0[25] (taken from the
# routed database after its antenna rounds) left its driver's gcells three
# gcells away from the rest, and the repair route stopped at once with
# DRT-0218 (guide not connected to design).
proc guides_join_pins {guides pins margin} {
  set count [llength $guides]
  set boxes {}
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1
    lappend boxes [list [$layer getRoutingLevel] $x0 $y0 $x1 $y1]
  }
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] li ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] lj bx0 by0 bx1 by1
      if {$li == $lj} {
        set joined [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
      } elseif {abs($li - $lj) == 1} {
        set joined [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
      } else {
        set joined 0
      }
      if {$joined} {
        set a $i
        while {$parent($a) != $a} { set a $parent($a) }
        set b $j
        while {$parent($b) != $b} { set b $parent($b) }
        set parent($a) $b
      }
    }
  }
  set roots {}
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set px0 [expr {$px0 - $margin}]
    set py0 [expr {$py0 - $margin}]
    set px1 [expr {$px1 + $margin}]
    set py1 [expr {$py1 + $margin}]
    set found 0
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] level x0 y0 x1 y1
      if {$px0 <= $x1 && $x0 <= $px1 && $py0 <= $y1 && $y0 <= $py1} {
        set a $i
        while {$parent($a) != $a} { set a $parent($a) }
        if {$a ni $roots} {
          lappend roots $a
        }
        set found 1
      }
    }
    if {!$found} {
      return 0
    }
  }
  # Every pin's guides in one set: some set holds a guide of every pin
  foreach root $roots {
    set all 1
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      set px0 [expr {$px0 - $margin}]
      set py0 [expr {$py0 - $margin}]
      set px1 [expr {$px1 + $margin}]
      set py1 [expr {$py1 + $margin}]
      set here 0
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] level x0 y0 x1 y1
        if {$px0 <= $x1 && $x0 <= $px1 && $py0 <= $y1 && $y0 <= $py1} {
          set a $i
          while {$parent($a) != $a} { set a $parent($a) }
          if {$a == $root} {
            set here 1
            break
          }
        }
      }
      if {!$here} {
        set all 0
        break
      }
    }
    if {$all} {
      return 1
    }
  }
  return 0
}

# After the incremental global route: every changed net whose new guides
# reach more than 1.25 times as far as its ancestor guides, plus two gcells,
# takes the ancestor guides instead, unless they would reach over a macro
# or leave a pin unjoined. Returns {replaced kept stubs orphans over_macro
# unjoined}.
# The first start with these guides (run 12) replaced only what reached
# over twice as far plus 100 um, which left short nets free to grow by
# 100 um: on outline B the net from _086917_ to a resized and moved
# _086928_ went from 11.6 um of wire to 169 um (half perimeter 42 um),
# and the Kalman filter's state write data from -0.603 to -1.240 ns.
proc ancestor_guides_for_detours {block changed saved owners} {
  set grid [gcell_pitch $block]
  set macros [macro_boxes $block $grid]
  set replaced 0
  set kept 0
  set stubs 0
  set orphans 0
  set crossing 0
  set unjoined 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lassign [ancestor_guides $net $saved $owners $grid $macros] guides added
    if {$added == -2} {
      incr crossing
      continue
    }
    set current [net_guide_list $net]
    if {[llength $current] > 0
        && [guide_extent $current] <= 1.25 * [guide_extent $guides] + 2 * [lindex $grid 1]} {
      incr kept
      continue
    }
    if {![guides_join_pins $guides [net_pin_boxes $net] [lindex $grid 1]]} {
      incr unjoined
      continue
    }
    replace_guides $net $guides
    incr replaced
    if {$added < 0} {
      incr orphans
    } else {
      incr stubs $added
    }
  }
  return [list $replaced $kept $stubs $orphans $crossing $unjoined]
}
