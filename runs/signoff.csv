name,figure,value
lichen_eq,bench_llr_interval_cycles,16
lichen_eq,bench_update_cycles,1464
lichen_eq,cell_area_um2,11213.3
lichen_eq,core_area_um2,29037.8
lichen_eq,die_area_um2,30542
lichen_eq,excepted_endpoints,512
lichen_eq,exceptions,9
lichen_eq,hold_slack_ns,-0.016371
lichen_eq,max_delays_ns,1.8
lichen_eq,period_ns,0.909
lichen_eq,power_mw,114.447
lichen_eq,setup_slack_ns,0.006399
lichen_eq,synth_cells,71124
lichen_eq,timed_endpoints,43250
lichen_eq,wire_length_um,363102
