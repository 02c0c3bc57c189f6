name,figure,value
pcc,bench_backpressure_cycles,8.632
pcc,bench_sample_cycles,8
pcc,cell_area_um2,936334
pcc,core_area_um2,7.51295e+06
pcc,die_area_um2,7.63671e+06
pcc,excepted_endpoints,552
pcc,exceptions,24
pcc,hold_slack_ns,0.027651
pcc,max_delays_ns,12.5
pcc,period_ns,12.5
pcc,power_mw,163.247
pcc,setup_slack_ns,-0.371314
pcc,synth_cells,82823
pcc,timed_endpoints,45368
pcc,wire_length_um,4.56134e+06
pcc_narrow,bench_backpressure_cycles,8.632
pcc_narrow,bench_sample_cycles,8
pcc_narrow,cell_area_um2,927802
pcc_narrow,core_area_um2,6.88671e+06
pcc_narrow,die_area_um2,7.00418e+06
pcc_narrow,excepted_endpoints,552
pcc_narrow,exceptions,24
pcc_narrow,hold_slack_ns,0.029449
pcc_narrow,max_delays_ns,12.5
pcc_narrow,period_ns,12.5
pcc_narrow,power_mw,162.679
pcc_narrow,setup_slack_ns,-1.04675
pcc_narrow,synth_cells,82823
pcc_narrow,timed_endpoints,45368
pcc_narrow,wire_length_um,4.43813e+06
