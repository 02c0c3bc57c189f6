name,figure,value
pcc,bench_backpressure_cycles,8.632
pcc,bench_sample_cycles,8
pcc,cell_area_um2,938070
pcc,core_area_um2,7.51196e+06
pcc,die_area_um2,7.6357e+06
pcc,excepted_endpoints,568
pcc,exceptions,24
pcc,hold_slack_ns,0.025537
pcc,max_delays_ns,12.5
pcc,period_ns,12.5
pcc,power_mw,164.114
pcc,setup_slack_ns,-0.368193
pcc,synth_cells,82798
pcc,timed_endpoints,45397
pcc,wire_length_um,4.58498e+06
pcc_narrow,bench_backpressure_cycles,8.632
pcc_narrow,bench_sample_cycles,8
pcc_narrow,cell_area_um2,927062
pcc_narrow,core_area_um2,6.88671e+06
pcc_narrow,die_area_um2,7.00418e+06
pcc_narrow,excepted_endpoints,548
pcc_narrow,exceptions,24
pcc_narrow,hold_slack_ns,0.031993
pcc_narrow,max_delays_ns,12.5
pcc_narrow,period_ns,12.5
pcc_narrow,power_mw,163.541
pcc_narrow,setup_slack_ns,-0.41277
pcc_narrow,synth_cells,82798
pcc_narrow,timed_endpoints,45387
pcc_narrow,wire_length_um,4.41862e+06
