name,figure,value
tse,bench_msdu_per_kcycle,1000
tse,cell_area_um2,10976.4
tse,core_area_um2,23459.8
tse,die_area_um2,25157.2
tse,excepted_endpoints,114
tse,exceptions,13
tse,hold_slack_ns,0.003567
tse,max_delays_ns,1.111
tse,multicycles,3
tse,period_ns,1.111
tse,power_mw,73.7188
tse,setup_slack_ns,0.017503
tse,synth_cells,80853
tse,timed_endpoints,38519
tse,wire_length_um,418779
tse_hyst,bench_msdu_per_kcycle,1000
tse_hyst,cell_area_um2,11000.3
tse_hyst,core_area_um2,23459.8
tse_hyst,die_area_um2,25157.2
tse_hyst,excepted_endpoints,114
tse_hyst,exceptions,13
tse_hyst,hold_slack_ns,0.003375
tse_hyst,max_delays_ns,1.111
tse_hyst,multicycles,3
tse_hyst,period_ns,1.111
tse_hyst,power_mw,73.846
tse_hyst,setup_slack_ns,0.004439
tse_hyst,synth_cells,80647
tse_hyst,timed_endpoints,38551
tse_hyst,wire_length_um,424055
