name,figure,value
twr_slice,bench_flits_per_kcycle,1000
twr_slice,cell_area_um2,4275.77
twr_slice,core_area_um2,12055.4
twr_slice,die_area_um2,12534.6
twr_slice,excepted_endpoints,0
twr_slice,exceptions,8
twr_slice,hold_slack_ns,-0.01435
twr_slice,period_ns,0.909
twr_slice,power_mw,44.7422
twr_slice,setup_slack_ns,0.051332
twr_slice,synth_cells,18956
twr_slice,timed_endpoints,41413
twr_slice,wire_length_um,220748
