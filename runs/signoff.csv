name,figure,value
corr_lane,bench_cycles,144598
corr_lane,bench_cycles_per_sample,12
corr_lane,bench_dumps_lost,0
corr_lane,cell_area_um2,8514.6
corr_lane,core_area_um2,13272.9
corr_lane,die_area_um2,13776
corr_lane,excepted_endpoints,62
corr_lane,exceptions,16
corr_lane,hold_slack_ns,-0.009546
corr_lane,max_delays_ns,0.8146
corr_lane,period_ns,0.8146
corr_lane,power_mw,22.6566
corr_lane,setup_slack_ns,-0.064193
corr_lane,synth_cells,43358
corr_lane,timed_endpoints,95585
corr_lane,wire_length_um,470438
