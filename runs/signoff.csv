name,figure,value
odec,bench_cycles,277143
odec,bench_decoded_mbps,60.953
odec,bench_idle_end_ns,28472.6
odec,bench_idle_start_ns,131.2
odec,bench_workload_end_ns,2.17506e+06
odec,bench_workload_start_ns,1.05053e+06
odec,cell_area_um2,756699
odec,core_area_um2,3.15758e+06
odec,die_area_um2,3.23664e+06
odec,excepted_endpoints,10930
odec,exceptions,5
odec,hold_slack_ns,0.031229
odec,max_delays_ns,8.203
odec,period_ns,8.203
odec,power_mw,27.1759
odec,setup_slack_ns,0.431373
odec,synth_cells,30227
odec,timed_endpoints,42980
odec,wire_length_um,2.65053e+06
odec_eco1,bench_cycles,277143
odec_eco1,bench_decoded_mbps,60.953
odec_eco1,bench_idle_end_ns,28472.6
odec_eco1,bench_idle_start_ns,131.2
odec_eco1,bench_workload_end_ns,2.17506e+06
odec_eco1,bench_workload_start_ns,1.05053e+06
odec_eco1,cell_area_um2,757343
odec_eco1,core_area_um2,3.15758e+06
odec_eco1,die_area_um2,3.23664e+06
odec_eco1,excepted_endpoints,10934
odec_eco1,exceptions,5
odec_eco1,hold_slack_ns,0.031192
odec_eco1,max_delays_ns,8.203
odec_eco1,period_ns,8.203
odec_eco1,power_mw,27.2157
odec_eco1,setup_slack_ns,0.446888
odec_eco1,synth_cells,30168
odec_eco1,timed_endpoints,42994
odec_eco1,wire_length_um,2.6563e+06
odec_eco2,bench_cycles,277143
odec_eco2,bench_decoded_mbps,60.953
odec_eco2,bench_idle_end_ns,28472.6
odec_eco2,bench_idle_start_ns,131.2
odec_eco2,bench_workload_end_ns,2.17506e+06
odec_eco2,bench_workload_start_ns,1.05053e+06
odec_eco2,cell_area_um2,756884
odec_eco2,core_area_um2,3.15758e+06
odec_eco2,die_area_um2,3.23664e+06
odec_eco2,excepted_endpoints,10932
odec_eco2,exceptions,5
odec_eco2,hold_slack_ns,0.031172
odec_eco2,max_delays_ns,8.203
odec_eco2,period_ns,8.203
odec_eco2,power_mw,27.179
odec_eco2,setup_slack_ns,0.431601
odec_eco2,synth_cells,30111
odec_eco2,timed_endpoints,42987
odec_eco2,wire_length_um,2.65743e+06
