# ----------------------------------------------------------------------------
# extract.tcl : parasitics of the routed database for the repair stage
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

set out_dir $::env(OUT_DIR)

read_kit_views
read_db $out_dir/5_2_route.odb

# The kit's extraction rules, maximum for the slow corner, nominal for the
# typical one and minimum for the fast one. The database is not written
# back: extraction reorders the wire of every net, and the detailed router
# read the reordered wires of untouched nets as shorts (617,114 violations
# after one iteration on outline B).
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max typ nom fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $out_dir/5_2_route_$corner.spef
}
