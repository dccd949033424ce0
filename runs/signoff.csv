name,figure,value
twr_slice,bench_all_ones_n4_flits_per_kcycle,1000
twr_slice,bench_dealt_flits_per_kcycle,1000
twr_slice,bench_flits_per_kcycle,1000
twr_slice,bench_local_n12_flits_per_kcycle,1000
twr_slice,bench_local_n4_flits_per_kcycle,1000
twr_slice,bench_permutation_n4_flits_per_kcycle,1000
twr_slice,bench_shared_ingress_flits_per_kcycle,1000
twr_slice,bench_split_ingress_flits_per_kcycle,1000
twr_slice,cell_area_um2,5933.64
twr_slice,core_area_um2,15176.3
twr_slice,die_area_um2,15714.2
twr_slice,excepted_endpoints,0
twr_slice,exceptions,8
twr_slice,hold_slack_ns,0.002022
twr_slice,period_ns,0.909
twr_slice,power_mw,49.5447
twr_slice,setup_slack_ns,0.014167
twr_slice,synth_cells,26149
twr_slice,timed_endpoints,61510
twr_slice,wire_length_um,348131
