# ----------------------------------------------------------------------------
# drt.tcl : detailed routing and antenna rounds
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/settings.tcl
source $flow_dir/antenna.tcl

set out_dir $::env(OUT_DIR)
set summary $out_dir/drt_summary.rpt
file delete $summary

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

# Antenna rounds (flow/antenna.tcl)
antenna_rounds $out_dir drt_antennas $out_dir/drt_violations.rpt

write_db $out_dir/5_2_route.odb
