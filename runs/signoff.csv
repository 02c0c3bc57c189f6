name,figure,value
pcc,bench_backpressure_cycles,8.631
pcc,bench_sample_cycles,8
pcc,cell_area_um2,901492
pcc,core_area_um2,7.51395e+06
pcc,die_area_um2,7.63772e+06
pcc,excepted_endpoints,558
pcc,exceptions,24
pcc,hold_slack_ns,-0.014027
pcc,max_delays_ns,12.5
pcc,period_ns,12.5
pcc,power_mw,162.305
pcc,setup_slack_ns,-0.509454
pcc,synth_cells,83120
pcc,timed_endpoints,45328
pcc,wire_length_um,4.55541e+06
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
