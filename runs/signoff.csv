name,figure,value
tse,bench_msdu_per_kcycle,1000
tse,cell_area_um2,9330.3
tse,core_area_um2,23459.8
tse,die_area_um2,25157.2
tse,excepted_endpoints,104
tse,exceptions,11
tse,hold_slack_ns,0.004024
tse,max_delays_ns,1.111
tse,period_ns,1.111
tse,power_mw,70.9182
tse,setup_slack_ns,0.01053
tse,synth_cells,67263
tse,timed_endpoints,35651
tse,wire_length_um,354581
tse_hyst,bench_msdu_per_kcycle,1000
tse_hyst,cell_area_um2,9354.22
tse_hyst,core_area_um2,23459.8
tse_hyst,die_area_um2,25157.2
tse_hyst,excepted_endpoints,104
tse_hyst,exceptions,11
tse_hyst,hold_slack_ns,0.004076
tse_hyst,max_delays_ns,1.111
tse_hyst,period_ns,1.111
tse_hyst,power_mw,71.0224
tse_hyst,setup_slack_ns,0.010481
tse_hyst,synth_cells,67754
tse_hyst,timed_endpoints,35683
tse_hyst,wire_length_um,358709
