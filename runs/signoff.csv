name,figure,value
odec,bench_cycles,277143
odec,bench_decoded_mbps,60.953
odec,bench_idle_end_ns,28472.6
odec,bench_idle_start_ns,131.2
odec,bench_workload_end_ns,2.17512e+06
odec,bench_workload_start_ns,1.05059e+06
odec,cell_area_um2,779555
odec,core_area_um2,3.15758e+06
odec,die_area_um2,3.23664e+06
odec,excepted_endpoints,10930
odec,exceptions,5
odec,hold_slack_ns,0.032512
odec,max_delays_ns,8.203
odec,period_ns,8.203
odec,power_mw,33.6458
odec,setup_slack_ns,0.362982
odec,synth_cells,29926
odec,timed_endpoints,46522
odec,wire_length_um,2.76149e+06
odec_eco1,bench_cycles,277143
odec_eco1,bench_decoded_mbps,60.953
odec_eco1,bench_idle_end_ns,28472.6
odec_eco1,bench_idle_start_ns,131.2
odec_eco1,bench_workload_end_ns,2.17512e+06
odec_eco1,bench_workload_start_ns,1.05059e+06
odec_eco1,cell_area_um2,780163
odec_eco1,core_area_um2,3.15758e+06
odec_eco1,die_area_um2,3.23664e+06
odec_eco1,excepted_endpoints,10934
odec_eco1,exceptions,5
odec_eco1,hold_slack_ns,0.032511
odec_eco1,max_delays_ns,8.203
odec_eco1,period_ns,8.203
odec_eco1,power_mw,33.6768
odec_eco1,setup_slack_ns,0.151277
odec_eco1,synth_cells,30147
odec_eco1,timed_endpoints,46536
odec_eco1,wire_length_um,2.7672e+06
odec_eco2,bench_cycles,277143
odec_eco2,bench_decoded_mbps,60.953
odec_eco2,bench_idle_end_ns,28472.6
odec_eco2,bench_idle_start_ns,131.2
odec_eco2,bench_workload_end_ns,2.17512e+06
odec_eco2,bench_workload_start_ns,1.05059e+06
odec_eco2,cell_area_um2,779784
odec_eco2,core_area_um2,3.15758e+06
odec_eco2,die_area_um2,3.23664e+06
odec_eco2,excepted_endpoints,10934
odec_eco2,exceptions,5
odec_eco2,hold_slack_ns,0.032651
odec_eco2,max_delays_ns,8.203
odec_eco2,period_ns,8.203
odec_eco2,power_mw,33.6517
odec_eco2,setup_slack_ns,0.350177
odec_eco2,synth_cells,30387
odec_eco2,timed_endpoints,46529
odec_eco2,wire_length_um,2.76903e+06
