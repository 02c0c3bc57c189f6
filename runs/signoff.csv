name,figure,value
pcc_narrow,bench_backpressure_cycles,8.631
pcc_narrow,bench_sample_cycles,8
pcc_narrow,cell_area_um2,894868
pcc_narrow,core_area_um2,6.8877e+06
pcc_narrow,die_area_um2,7.00519e+06
pcc_narrow,excepted_endpoints,548
pcc_narrow,exceptions,24
pcc_narrow,hold_slack_ns,-0.077701
pcc_narrow,max_delays_ns,12.5
pcc_narrow,period_ns,12.5
pcc_narrow,power_mw,161.267
pcc_narrow,setup_slack_ns,-2.88254
pcc_narrow,synth_cells,83120
pcc_narrow,timed_endpoints,45323
pcc_narrow,wire_length_um,4.25062e+06
