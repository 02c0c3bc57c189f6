# ----------------------------------------------------------------------------
# drt.tcl : detailed routing and antenna rounds
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/settings.tcl

# Routes stop after 30 iterations. Outline B of run 16 held 18 met1 shorts
# from iteration 21 and 16 from iteration 39 on, at 30 minutes for each
# stubborn-tiles iteration; the repair stage's routes treat what is left as
# spots. Outline A of that run ended clean at iteration 16.
set ::drt_end_iter 30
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
  -droute_end_iter $::drt_end_iter \
  -verbose 1

# Antenna rounds (flow/antenna.tcl)
antenna_rounds $out_dir drt_antennas $out_dir/drt_violations.rpt

write_db $out_dir/5_2_route.odb
