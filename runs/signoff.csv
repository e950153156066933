name,figure,value
lichen_eq,bench_llr_interval_cycles,16
lichen_eq,bench_update_cycles,1027
lichen_eq,cell_area_um2,9943.36
lichen_eq,core_area_um2,29037.8
lichen_eq,die_area_um2,30542
lichen_eq,excepted_endpoints,480
lichen_eq,exceptions,9
lichen_eq,hold_slack_ns,0.006685
lichen_eq,max_delays_ns,1.8
lichen_eq,period_ns,0.909
lichen_eq,power_mw,106.412
lichen_eq,setup_slack_ns,0.008576
lichen_eq,synth_cells,76463
lichen_eq,timed_endpoints,45600
lichen_eq,wire_length_um,352886
