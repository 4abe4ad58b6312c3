name,figure,value
odec,bench_cycles,277143
odec,bench_decoded_mbps,60.953
odec,bench_idle_end_ns,28472.6
odec,bench_idle_start_ns,131.2
odec,bench_workload_end_ns,2.17512e+06
odec,bench_workload_start_ns,1.05059e+06
odec,cell_area_um2,784316
odec,core_area_um2,3.15758e+06
odec,die_area_um2,3.23664e+06
odec,excepted_endpoints,10940
odec,exceptions,5
odec,hold_slack_ns,0.029383
odec,max_delays_ns,8.203
odec,period_ns,8.203
odec,power_mw,33.4904
odec,setup_slack_ns,0.372579
odec,synth_cells,29926
odec,timed_endpoints,46527
odec,wire_length_um,2.76267e+06
