# ----------------------------------------------------------------------------
# slew_nets.tcl : pins over their slew limit grouped by net, with each net's
# wire against its half perimeter
# ----------------------------------------------------------------------------

# A report, not a check: it reads the sign-off command's max_slew.rpt of one
# mode and corner (its second, full section) and the final database, leaves
# the antenna diodes out, and prints how many pins lie on nets laid with over
# four times their half perimeter of wire and over the half perimeter plus
# 200 um (the repair stage's measure, flow/antenna.tcl), the nets with the
# worst pins and with the most pins, and the pins by their net's wire.
# Usage, from the project's root:
#   ODB=build/pcc/a/final.odb RPT=build/signoff/pcc/timing/func/ss_100C_1v60/max_slew.rpt \
#     openroad -no_init -no_splash -exit -threads 1 scripts/slew_nets.tcl

source flow/antenna.tcl
set h [open $::env(RPT)]
set sec 0
set pins {}
while {[gets $h line] >= 0} {
  if {[string match "max slew*" $line]} { incr sec; continue }
  if {$sec == 2 && [regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} { lappend pins [list $pin $slew] }
}
close $h
if {$sec < 2 || [llength $pins] == 0} {
  error "slew_nets: no pin over its limit read from the second section of $::env(RPT)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set bynet [dict create]
set nonet 0
foreach entry $pins {
  lassign $entry pin slew
  set slash [string last / $pin]
  set iname [string range $pin 0 [expr {$slash-1}]]
  set inst [$block findInst $iname]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $iname]] }
  if {$inst eq "NULL"} { incr nonet; continue }
  if {[string match "*diode*" [[$inst getMaster] getName]]} { continue }
  set it [$inst findITerm [string range $pin [expr {$slash+1}] end]]
  if {$it eq "NULL" || [$it getNet] eq "NULL"} { incr nonet; continue }
  set net [$it getNet]
  dict lappend bynet [$net getName] $slew
}
set detour 0; set total 0; set rows {}
dict for {name slews} $bynet {
  set net [$block findNet $name]
  set xs {}; set ys {}
  foreach iterm [$net getITerms] { lassign [[$iterm getInst] getLocation] x y; lappend xs $x; lappend ys $y }
  set hp [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
  set w [expr {[$net getWire] eq "NULL" ? 0 : [wire_length_um [$net getWire]]}]
  set d [expr {$w > 4*$hp && $w > $hp+200}]
  incr total [llength $slews]
  if {$d} { incr detour [llength $slews] }
  lappend rows [list $name [llength $slews] [tcl::mathfunc::max {*}$slews] $w $hp $d [llength [$net getITerms]]]
}
puts "pins $total (unmapped $nonet) on [dict size $bynet] nets; on detoured nets (wire > 4 hp and > hp+200): $detour"
set n 0; set dn 0
foreach r $rows { if {[lindex $r 5]} { incr dn } }
puts "detoured nets among them: $dn"
foreach r [lrange [lsort -real -decreasing -index 2 $rows] 0 24] { puts [format "%-60s pins %3d worst %.3f wire %.1f hp %.1f detour %d iterms %d" {*}$r] }
# wire length distribution of nets with slew pins
set long 0
foreach r $rows { if {[lindex $r 3] > 1000} { incr long [lindex $r 1] } }
puts "pins on nets with over 1000 um of wire: $long"
puts "by pins:"
foreach r [lrange [lsort -integer -decreasing -index 1 $rows] 0 14] { puts [format "%-60s pins %3d worst %.3f wire %.1f hp %.1f detour %d iterms %d" {*}$r] }
set b0 0; set b1 0; set b2 0
foreach r $rows { set w [lindex $r 3]; if {$w < 300} { incr b0 [lindex $r 1] } elseif {$w < 1000} { incr b1 [lindex $r 1] } else { incr b2 [lindex $r 1] } }
puts "pins by wire of their net: under 300 um $b0, 300 to 1000 um $b1, over 1000 um $b2"
