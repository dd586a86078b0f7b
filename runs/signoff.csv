name,figure,value
shr_lane,bench_cycles,23335
shr_lane,bench_single_column_tokens_per_kcycle,727
shr_lane,bench_tokens_per_kcycle,4778
shr_lane,cell_area_um2,5752.04
shr_lane,core_area_um2,12847.3
shr_lane,die_area_um2,13341.6
shr_lane,excepted_endpoints,0
shr_lane,exceptions,2
shr_lane,hold_slack_ns,0.008144
shr_lane,period_ns,1
shr_lane,power_mw,36.5853
shr_lane,setup_slack_ns,0.036009
shr_lane,synth_cells,34093
shr_lane,timed_endpoints,28972
shr_lane,wire_length_um,255212
