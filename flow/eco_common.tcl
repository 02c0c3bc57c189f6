# ----------------------------------------------------------------------------
# eco_common.tcl : corner views and figures shared by the repair stage
# (flow/eco.tcl) and its detailed route (flow/eco_drt.tcl)
# ----------------------------------------------------------------------------

# The stage times the typical corner as well as the slow and fast ones:
# sign-off checks hold at every corner, and after the stage on run 10's
# outline A hold missed at tt by 31 ps on 3 endpoints
# (u_sequencer.fw_sym_count[2]_reg to u_forward.u_far_regen.sym_limit[2])
# while the slow and fast corners that it repaired passed (run 12): the
# clock tree's delay cells and buffers scale differently from corner to
# corner, so the tt skew is not bounded by the other two.
proc read_eco_corner_views {} {
  global cell_dir view_dir srams
  define_corners slow typ fast
  foreach {corner lib} {slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95} {
    read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$lib.lib
    foreach sram $srams {
      read_liberty -corner $corner $view_dir/$sram.lib
    }
  }
}

proc report_typical {} {
  note [format "  typ    setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" \
    [sta::worst_slack -corner typ -max] [sta::total_negative_slack -corner typ -max] \
    [sta::worst_slack -corner typ -min] [sta::total_negative_slack -corner typ -min]]
}

proc report_electrical {title} {
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  note [format "  %s: %d pins over their slew limit, %d over their capacitance limit" $title $slew $cap]
}

# Extraction of the routed wires at the three rule sets, written as
# PREFIX_slow/typ/fast.spef in the output folder and read for timing
proc extract_and_read {out_dir prefix} {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  define_process_corner -ext_model_index 0 X
  foreach {corner rules} {slow max typ nom fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $out_dir/${prefix}_$corner.spef
  }
  foreach corner {slow typ fast} {
    read_spef -corner $corner $out_dir/${prefix}_$corner.spef
  }
}
