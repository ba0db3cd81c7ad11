name,figure,value
dje_slice,bench_hit_latency_cycles,10
dje_slice,bench_misses_per_cycle,1
dje_slice,bench_spread_hits_per_cycle,4
dje_slice,cell_area_um2,3232.46
dje_slice,core_area_um2,8936.37
dje_slice,die_area_um2,9051.26
dje_slice,excepted_endpoints,0
dje_slice,exceptions,2
dje_slice,hold_slack_ns,0.007331
dje_slice,period_ns,1.0869
dje_slice,power_mw,17.7852
dje_slice,setup_slack_ns,0.032444
dje_slice,synth_cells,15924
dje_slice,timed_endpoints,20214
dje_slice,wire_length_um,154054
dje_slice_eco,bench_hit_latency_cycles,10
dje_slice_eco,bench_misses_per_cycle,1
dje_slice_eco,bench_spread_hits_per_cycle,4
dje_slice_eco,cell_area_um2,3232.46
dje_slice_eco,core_area_um2,8936.37
dje_slice_eco,die_area_um2,9051.26
dje_slice_eco,excepted_endpoints,0
dje_slice_eco,exceptions,2
dje_slice_eco,hold_slack_ns,0.007331
dje_slice_eco,period_ns,1.0417
dje_slice_eco,power_mw,18.3089
dje_slice_eco,setup_slack_ns,0.01352
dje_slice_eco,synth_cells,15924
dje_slice_eco,timed_endpoints,20214
dje_slice_eco,wire_length_um,154054
malaga_dje,bench_hit_latency_cycles,10
malaga_dje,bench_misses_per_cycle,1
malaga_dje,bench_spread_hits_per_cycle,4
malaga_dje,cell_area_um2,6054.27
malaga_dje,core_area_um2,103579
malaga_dje,die_area_um2,105048
malaga_dje,excepted_endpoints,1584
malaga_dje,exceptions,11
malaga_dje,hold_slack_ns,0.017154
malaga_dje,max_delays_ns,11.0869
malaga_dje,period_ns,1.0869
malaga_dje,power_mw,111.079
malaga_dje,setup_slack_ns,0.008584
malaga_dje,synth_cells,25062
malaga_dje,timed_endpoints,35045
malaga_dje,wire_length_um,698236
malaga_dje_eco,bench_hit_latency_cycles,10
malaga_dje_eco,bench_misses_per_cycle,1
malaga_dje_eco,bench_spread_hits_per_cycle,4
malaga_dje_eco,cell_area_um2,6054.53
malaga_dje_eco,core_area_um2,103579
malaga_dje_eco,die_area_um2,105048
malaga_dje_eco,excepted_endpoints,1584
malaga_dje_eco,exceptions,11
malaga_dje_eco,hold_slack_ns,0.017154
malaga_dje_eco,max_delays_ns,11.0417
malaga_dje_eco,period_ns,1.0417
malaga_dje_eco,power_mw,114.198
malaga_dje_eco,setup_slack_ns,0.010345
malaga_dje_eco,synth_cells,25062
malaga_dje_eco,timed_endpoints,35045
malaga_dje_eco,wire_length_um,698276
