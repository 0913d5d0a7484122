name,figure,value
tse,bench_msdu_per_kcycle,1000
tse,cell_area_um2,10076
tse,core_area_um2,23459.8
tse,die_area_um2,25157.2
tse,excepted_endpoints,144
tse,exceptions,11
tse,hold_slack_ns,-0.000683
tse,max_delays_ns,1.111
tse,period_ns,1.111
tse,power_mw,72.5576
tse,setup_slack_ns,0.018587
tse,synth_cells,70417
tse,timed_endpoints,38159
tse,wire_length_um,358254
