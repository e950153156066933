name,figure,value
lichen_eq,bench_llr_interval_cycles,16
lichen_eq,bench_update_cycles,1027
lichen_eq,cell_area_um2,10041.7
lichen_eq,core_area_um2,29037.8
lichen_eq,die_area_um2,30542
lichen_eq,excepted_endpoints,480
lichen_eq,exceptions,9
lichen_eq,hold_slack_ns,0.003989
lichen_eq,max_delays_ns,1.8
lichen_eq,period_ns,0.909
lichen_eq,power_mw,106.524
lichen_eq,setup_slack_ns,0.007229
lichen_eq,synth_cells,76579
lichen_eq,timed_endpoints,45804
lichen_eq,wire_length_um,358445
