name,figure,value
tse,bench_msdu_per_kcycle,1000
tse,cell_area_um2,10854.1
tse,core_area_um2,23459.8
tse,die_area_um2,25157.2
tse,excepted_endpoints,114
tse,exceptions,13
tse,hold_slack_ns,0.003174
tse,max_delays_ns,1.111
tse,multicycles,3
tse,period_ns,1.111
tse,power_mw,73.673
tse,setup_slack_ns,0.00518
tse,synth_cells,80281
tse,timed_endpoints,38463
tse,wire_length_um,414483
tse_hyst,bench_msdu_per_kcycle,1000
tse_hyst,cell_area_um2,10878
tse_hyst,core_area_um2,23459.8
tse_hyst,die_area_um2,25157.2
tse_hyst,excepted_endpoints,114
tse_hyst,exceptions,13
tse_hyst,hold_slack_ns,0.003225
tse_hyst,max_delays_ns,1.111
tse_hyst,multicycles,3
tse_hyst,period_ns,1.111
tse_hyst,power_mw,73.7945
tse_hyst,setup_slack_ns,0.004449
tse_hyst,synth_cells,80671
tse_hyst,timed_endpoints,38495
tse_hyst,wire_length_um,419338
