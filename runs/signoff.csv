name,figure,value
corr_lane,bench_cycles,144598
corr_lane,bench_cycles_per_sample,12
corr_lane,bench_dumps_lost,0
corr_lane,cell_area_um2,8521.44
corr_lane,core_area_um2,13272.9
corr_lane,die_area_um2,13776
corr_lane,excepted_endpoints,62
corr_lane,exceptions,16
corr_lane,hold_slack_ns,0.002477
corr_lane,max_delays_ns,0.8146
corr_lane,period_ns,0.8146
corr_lane,power_mw,22.6967
corr_lane,setup_slack_ns,-0.051637
corr_lane,synth_cells,43358
corr_lane,timed_endpoints,95585
corr_lane,wire_length_um,472111
corr_top,bench_cycles_per_sample,11.99
corr_top,bench_dumps_lost,0
corr_top,bench_workload_end_ns,40256
corr_top,bench_workload_start_ns,34380
corr_top,cell_area_um2,21474
corr_top,core_area_um2,230470
corr_top,die_area_um2,231769
corr_top,excepted_endpoints,880
corr_top,exceptions,32
corr_top,hold_slack_ns,-0.115818
corr_top,max_delays_ns,2.4438
corr_top,period_ns,0.8146
corr_top,power_mw,313.883
corr_top,setup_slack_ns,-0.249921
corr_top,synth_cells,85830
corr_top,timed_endpoints,201249
corr_top,wire_length_um,2.06834e+06
