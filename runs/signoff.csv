name,figure,value
odec,bench_cycles,277143
odec,bench_decoded_mbps,60.953
odec,bench_idle_end_ns,28472.6
odec,bench_idle_start_ns,131.2
odec,bench_workload_end_ns,2.17506e+06
odec,bench_workload_start_ns,1.05053e+06
odec,cell_area_um2,747148
odec,core_area_um2,3.15967e+06
odec,die_area_um2,3.23876e+06
odec,excepted_endpoints,10928
odec,exceptions,5
odec,hold_slack_ns,0.040598
odec,max_delays_ns,8.203
odec,period_ns,8.203
odec,power_mw,26.5786
odec,setup_slack_ns,0.337454
odec,synth_cells,30227
odec,timed_endpoints,42832
odec,wire_length_um,2.63289e+06
odec_eco1,bench_cycles,277143
odec_eco1,bench_decoded_mbps,60.953
odec_eco1,bench_idle_end_ns,28472.6
odec_eco1,bench_idle_start_ns,131.2
odec_eco1,bench_workload_end_ns,2.17506e+06
odec_eco1,bench_workload_start_ns,1.05053e+06
odec_eco1,cell_area_um2,747830
odec_eco1,core_area_um2,3.15967e+06
odec_eco1,die_area_um2,3.23876e+06
odec_eco1,excepted_endpoints,10932
odec_eco1,exceptions,5
odec_eco1,hold_slack_ns,0.043336
odec_eco1,max_delays_ns,8.203
odec_eco1,period_ns,8.203
odec_eco1,power_mw,26.6167
odec_eco1,setup_slack_ns,0.347228
odec_eco1,synth_cells,30168
odec_eco1,timed_endpoints,42846
odec_eco1,wire_length_um,2.63802e+06
odec_eco2,bench_cycles,277143
odec_eco2,bench_decoded_mbps,60.953
odec_eco2,bench_idle_end_ns,28472.6
odec_eco2,bench_idle_start_ns,131.2
odec_eco2,bench_workload_end_ns,2.17506e+06
odec_eco2,bench_workload_start_ns,1.05053e+06
odec_eco2,cell_area_um2,747355
odec_eco2,core_area_um2,3.15967e+06
odec_eco2,die_area_um2,3.23876e+06
odec_eco2,excepted_endpoints,10930
odec_eco2,exceptions,5
odec_eco2,hold_slack_ns,0.040497
odec_eco2,max_delays_ns,8.203
odec_eco2,period_ns,8.203
odec_eco2,power_mw,26.584
odec_eco2,setup_slack_ns,0.337234
odec_eco2,synth_cells,30111
odec_eco2,timed_endpoints,42839
odec_eco2,wire_length_um,2.64026e+06
