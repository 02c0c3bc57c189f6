# ----------------------------------------------------------------------------
# finish.tcl : filler cells, final database, netlist and DEF
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

set out_dir $::env(OUT_DIR)

read_kit_views
# The repaired database, or the routed one when the repair stage is left out
read_db $::env(INPUT_DB)

# Fill
# Decap cells take the larger gaps and filler cells the rest. They carry only
# the supply rails that the routed wires already avoid. decap_12 is left out:
# its nitride poly cut breaks npc.2 beside and2_0 (flow/npc_pairs.py), which
# the kit's DRC deck found on outline B.
filler_placement {sky130_fd_sc_hd__decap_8
  sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_*} \
  $out_dir/final.v

# Picture: cells, macros and signal wires; supplies hidden
save_image -resolution 2.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $out_dir/final.png
