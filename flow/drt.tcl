# ----------------------------------------------------------------------------
# drt.tcl : detailed routing and antenna rounds
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/settings.tcl

set out_dir $::env(OUT_DIR)

read_kit_views
read_db $out_dir/5_1_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $out_dir/drt_violations.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Antenna rounds
# Each round adds diodes at the violating pins and routes again.
set round 0
while {[check_antennas -report_file $out_dir/drt_antennas_$round.rpt] > 0 && $round < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10 -allow_congestion
  global_connect
  detailed_route \
    -output_drc $out_dir/drt_violations.rpt \
    -droute_end_iter 64 \
    -verbose 1
  incr round
}

write_db $out_dir/5_2_route.odb
