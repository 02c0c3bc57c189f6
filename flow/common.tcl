# ----------------------------------------------------------------------------
# common.tcl : kit views and shared settings for the OpenROAD stages
# ----------------------------------------------------------------------------

set kit_dir   $::env(PDK_ROOT)/sky130A/libs.ref
set cell_dir  $kit_dir/sky130_fd_sc_hd
set view_dir  $::env(VIEW_DIR)
set srams     {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Physical views
# The SRAM LEFs are run-time copies with a gate area on every input pin, so
# that antenna repair sees the nets into the macros. The cell LEF is a
# run-time copy whose antenna diode has diffusion and no gate area (Makefile).
proc read_kit_views {} {
  global cell_dir view_dir srams
  read_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $view_dir/sky130_fd_sc_hd.lef
  foreach sram $srams {
    read_lef $view_dir/$sram.lef
  }
}

# Timing views at the slow corner
# The SRAM Liberty copies drop the 0.04 ns transition limit on the address
# and mask pins, which no cell can meet; the SDC bounds those pins instead.
proc read_slow_views {} {
  global cell_dir view_dir srams
  read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach sram $srams {
    read_liberty $view_dir/$sram.lib
  }
}

# Cells never placed by repair; the delay cells are kept for hold repair.
# and2_0 abuts 34 of the kit's 36 npc.2 pairs (flow/npc_pairs.py).
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_*   sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlx*        sky130_fd_sc_hd__dlr*
  sky130_fd_sc_hd__dlclkp_*    sky130_fd_sc_hd__sdlclkp_*
  sky130_fd_sc_hd__ebufn_*     sky130_fd_sc_hd__einv*
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__and2_0
}

# Timing set-up at the slow corner
# Cells and wires carry 5% early and late derates, the SRAMs 10% because only
# their typical view exists.
proc set_slow_timing {sdc_files} {
  global srams
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach sram $srams {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
  }
}

# Parasitic estimates
# Resistance is the technology LEF's sheet resistance at minimum width.
# Capacitance is from the kit's nominal extraction rules: a minimum-width wire
# between the layers below and above, with one neighbour at routing pitch.
proc set_wire_values {} {
  set_layer_rc -layer met1 -resistance 8.929e-04 -capacitance 1.613e-04
  set_layer_rc -layer met2 -resistance 8.929e-04 -capacitance 1.413e-04
  set_layer_rc -layer met3 -resistance 1.567e-04 -capacitance 1.903e-04
  set_layer_rc -layer met4 -resistance 1.567e-04 -capacitance 1.596e-04
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock  -layers {met3 met4}
}

# Line in the stage's summary and the log
proc note {text} {
  global summary
  set handle [open $summary a]
  puts $handle $text
  close $handle
  puts $text
}

# Buffer runs on failing setup paths
# Repair on placement estimates can string dozens of buffers about 15 um
# apart along a net that crosses a macro (outline B, run 7: about 50 on each
# state-bank read-address bit, 200 ps each). The data part of every path
# at the slow corner with less slack than the margin (0: every failing path)
# is walked, and each run of min_length or more single buffers in a row is
# returned. Port buffers are kept.
proc failing_buffer_runs {min_length {slack_margin 0.0}} {
  set runs {}
  # Placement loads the slow corner alone, as the default scene
  set scene {}
  if {![catch {sta::find_scene slow} found] && $found ne "NULL" && $found ne ""} {
    set scene {-corner slow}
  }
  set ends [find_timing_paths -path_delay max {*}$scene -slack_max $slack_margin \
              -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set pins [[$path_end path] pins]
    if {[llength $pins] && ([get_full_name [lindex $pins end]] eq $start
                            || [get_full_name [lindex $pins 0]] eq $end)} {
      set pins [lreverse $pins]
    }
    # With propagated clocks the path also holds the launch clock's tree
    # ahead of the startpoint: only the pins after the startpoint are data.
    # Read from the endpoint back, the first post-route repair stage took
    # the tree's buffers for a run and removed them (run 11, outline B).
    set run {}
    set data 0
    foreach pin $pins {
      if {[get_full_name $pin] eq $start} {
        set run {}
        set data 1
        continue
      }
      if {!$data} {
        continue
      }
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      set ref [get_property $inst ref_name]
      # A buffer that drives a clock net is never taken
      set clock_driver 0
      foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_driver 1
        }
      }
      if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} $ref]
          && ![regexp {^(input|output)[0-9]+$} $name] && !$clock_driver} {
        if {[get_property $pin direction] eq "output"} {
          lappend run $name
        }
      } else {
        if {[llength $run] >= $min_length} {
          lappend runs $run
        }
        set run {}
      }
    }
    if {[llength $run] >= $min_length} {
      lappend runs $run
    }
  }
  return [list [llength $ends] $runs]
}

# Ports whose net carries another name. The netlist writer gives such a net
# a wire of its own and leaves the port unconnected: the post-route repair
# stage's first starts renamed the scan_en port's net (run 12), and sign-off
# then found scan_en unread and the scan-enable tree undriven.
proc port_net_mismatches {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend found "[$bterm getName] (no net)"
    } elseif {[$net getName] ne [$bterm getName]} {
      lappend found "[$bterm getName] (net [$net getName])"
    }
  }
  return $found
}

proc check_port_nets {block} {
  set found [port_net_mismatches $block]
  if {[llength $found] > 0} {
    error "ports on nets of another name: [join $found {, }]"
  }
}
