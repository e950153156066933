source flow/libraries.tcl
source flow/timing_setup.tcl
read_db $::env(BUILD)/6_1_cts.odb

# HOLD IN SHIFT
# The functional constraints cut the scan inputs, so their paths into the first cell of each
# chain get no hold repair there. This session reads the shift constraints alone and repairs
# hold once more, with room for the routing still to come.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DHL* DLL* DFFHQx4* DFFLQ* DFFASRHQN*}]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/lichen_eq_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
timing_report $::env(BUILD)/6_2_shift_hold
write_db $::env(BUILD)/6_cts.odb
