# ----------------------------------------------------------------------------
# clock_slew.tcl : registers at the far end of long clock wires
# ----------------------------------------------------------------------------

# The clock-slew limit is 150 ps at the typical corner on every register's
# clock pin. The tree builder hangs some registers directly on its upper
# levels, whose wires run several hundred um, and the routed wire gives them
# 230 to 320 ps at the typical corner (run 10, outline A:
# u_forward.u_tap_update.far[0].u_mult.row_carry_q[20]_reg on
# clknet_4_1__leaf_u_forward.u_tap_update.clk, 23 sinks over 330 um). Each
# such register gets a clock buffer beside it, shared by the registers of
# one net that lie within a cluster's reach of each other: the buffer's input
# still sees the wire's slew, its output drives a few um.
#
# The flow times the slow and fast corners only. Over the 10,485 register
# clock pins of run 10, the slow corner's clock slew was 1.54 times the
# typical one's (mean of both outlines), so the typical limit of 0.150 ns
# is 0.23 ns at the slow corner; pins above 0.20 ns are buffered.
# Macros' clock pins are left out, as sign-off's clock-slew check leaves
# them out.

set clock_slew_limit_ns 0.20
set clock_slew_reach_um 40.0
set clock_slew_max_loads 8

proc clock_pin_slew_ns {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set value [$vertex slew $rf max]
      if {$value > $worst} {
        set worst $value
      }
    }
  }
  # The timer answers in seconds
  return [expr {$worst * 1e9}]
}

set block [ord::get_db_block]
set slow_pins [dict create]
set checked 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr checked
  set slew [clock_pin_slew_ns $pin]
  if {$slew <= $clock_slew_limit_ns} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict lappend slow_pins [$net getName] [list $iterm $slew]
}
note [format "  clock slew: %d register clock pins, %d nets with pins over %.2f ns at the slow corner" \
  $checked [dict size $slow_pins] $clock_slew_limit_ns]

# Clusters on each net: a pin joins the first cluster whose first pin lies
# within the reach, in x and y, up to the cluster size.
set clock_slew_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
dict for {net_name members} $slow_pins {
  set clusters {}
  foreach member [lsort -real -decreasing -index 1 $members] {
    lassign $member iterm slew
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] cx cy loads
      if {[llength $loads] < $clock_slew_max_loads
          && abs($x - $cx) <= $clock_slew_reach_um * 1000
          && abs($y - $cy) <= $clock_slew_reach_um * 1000} {
        lset clusters $i [list $cx $cy [concat $loads [list $member]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $member]]
    }
  }
  set net [$block findNet $net_name]
  foreach cluster $clusters {
    set loads [lindex $cluster 2]
    set worst [tcl::mathfunc::max {*}[lmap member $loads {lindex $member 1}]]
    set first [[[lindex $loads 0 0] getInst] getName]
    set name [eco_clock_buffer $clock_slew_master eco_clock_slew_ eco_clock_slew_net_ \
                $net [lmap member $loads {lindex $member 0}]]
    note [format "    %s on %s: %d registers, worst %.3f ns (%s)" \
      $name $net_name [llength $loads] $worst $first]
  }
}
global_connect
