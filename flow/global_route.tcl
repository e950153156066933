source flow/libraries.tcl
source flow/spares.tcl
source flow/timing_setup.tcl
read_db $::env(BUILD)/6_cts.odb
timing_setup propagated

# GLOBAL ROUTE
# Signals on M2 to M7 (M1 holds the cells' pins and rails), the clock on M4 to M7. A quarter of
# each layer's tracks is held back for the detailed router, as the platform does; M2 and M3,
# which carry the pin access and most of the short nets, keep a little more.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route -congestion_report_file $::env(BUILD)/7_1_congestion.rpt -verbose

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The repaired placement is routed again from the start: the incremental mode stopped on this
# design with GRT-0229, an edge usage of 65535.
timing_setup routed
# Routed wires of weak drivers came out longer than their global routes: in run r11 one scan
# flop's output reached 0.360 ns of slew at SS against 0.32 after extraction. Repair keeps
# 20% of slew in hand for that.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_last_gasp
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8
spare_restore
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(BUILD)/7_1_congestion_repaired.rpt

# SLEW ON THE FINAL GLOBAL ROUTES
# Setup and hold repair and the new routes of the legalized cells can leave a net above the
# slew that the first repair aimed at: in run r20 an OAI21xp5 driving 48 um (net
# u_eng.read_data[106]) read 296 ps on these routes against the 256 ps aimed at, and 341.5 ps
# against the 320 ps limit after detailed routing. A second repair on the final global routes
# sized its driver up to OAI21x1; the changed cells are legalized and the design routed
# globally once more.
estimate_parasitics -global_routing
repair_design -slew_margin 20
spare_restore
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(BUILD)/7_1_congestion_final.rpt

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this finds nothing; it runs so that a
# future LEF with rules is not passed by silence.
repair_antennas
global_connect

estimate_parasitics -global_routing
timing_report $::env(BUILD)/7_1_global_route
write_db $::env(BUILD)/7_1_global_route.odb
