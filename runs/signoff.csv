name,figure,value
shr_lane,bench_cycles,23335
shr_lane,bench_single_column_tokens_per_kcycle,727
shr_lane,bench_tokens_per_kcycle,4778
shr_lane,cell_area_um2,6006.93
shr_lane,core_area_um2,12847.3
shr_lane,die_area_um2,13341.6
shr_lane,excepted_endpoints,0
shr_lane,exceptions,2
shr_lane,hold_slack_ns,0.009683
shr_lane,period_ns,1
shr_lane,power_mw,27.3612
shr_lane,setup_slack_ns,0.036594
shr_lane,synth_cells,33042
shr_lane,timed_endpoints,29462
shr_lane,wire_length_um,260242
shr_top,bench_cycles,23335
shr_top,bench_single_column_tokens_per_kcycle,727
shr_top,bench_tokens_per_kcycle,4778
shr_top,cell_area_um2,7317.91
shr_top,core_area_um2,139882
shr_top,die_area_um2,143272
shr_top,excepted_endpoints,2316
shr_top,exceptions,14
shr_top,hold_slack_ns,0.009675
shr_top,max_delays_ns,11
shr_top,period_ns,1
shr_top,power_mw,237.609
shr_top,setup_slack_ns,0.020603
shr_top,synth_cells,22859
shr_top,timed_endpoints,44347
shr_top,wire_length_um,872771
