name,figure,value
odec,bench_cycles,277143
odec,bench_decoded_mbps,60.953
odec,bench_idle_end_ns,28472.6
odec,bench_idle_start_ns,131.2
odec,bench_workload_end_ns,2.17512e+06
odec,bench_workload_start_ns,1.05059e+06
odec,cell_area_um2,746390
odec,core_area_um2,3.15758e+06
odec,die_area_um2,3.23664e+06
odec,excepted_endpoints,10928
odec,exceptions,5
odec,hold_slack_ns,0.050111
odec,max_delays_ns,8.203
odec,period_ns,8.203
odec,power_mw,25.7984
odec,setup_slack_ns,0.483101
odec,synth_cells,29926
odec,timed_endpoints,42836
odec,wire_length_um,2.63254e+06
odec_eco1,bench_cycles,277143
odec_eco1,bench_decoded_mbps,60.953
odec_eco1,bench_idle_end_ns,28472.6
odec_eco1,bench_idle_start_ns,131.2
odec_eco1,bench_workload_end_ns,2.17512e+06
odec_eco1,bench_workload_start_ns,1.05059e+06
odec_eco1,cell_area_um2,746974
odec_eco1,core_area_um2,3.15758e+06
odec_eco1,die_area_um2,3.23664e+06
odec_eco1,excepted_endpoints,10932
odec_eco1,exceptions,5
odec_eco1,hold_slack_ns,0.050111
odec_eco1,max_delays_ns,8.203
odec_eco1,period_ns,8.203
odec_eco1,power_mw,25.832
odec_eco1,setup_slack_ns,0.452851
odec_eco1,synth_cells,30147
odec_eco1,timed_endpoints,42850
odec_eco1,wire_length_um,2.63815e+06
odec_eco2,bench_cycles,277143
odec_eco2,bench_decoded_mbps,60.953
odec_eco2,bench_idle_end_ns,28472.6
odec_eco2,bench_idle_start_ns,131.2
odec_eco2,bench_workload_end_ns,2.17512e+06
odec_eco2,bench_workload_start_ns,1.05059e+06
odec_eco2,cell_area_um2,746591
odec_eco2,core_area_um2,3.15758e+06
odec_eco2,die_area_um2,3.23664e+06
odec_eco2,excepted_endpoints,10930
odec_eco2,exceptions,5
odec_eco2,hold_slack_ns,0.050111
odec_eco2,max_delays_ns,8.203
odec_eco2,period_ns,8.203
odec_eco2,power_mw,25.8054
odec_eco2,setup_slack_ns,0.339478
odec_eco2,synth_cells,30260
odec_eco2,timed_endpoints,42843
odec_eco2,wire_length_um,2.639e+06
