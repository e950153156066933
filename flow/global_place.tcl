source flow/libraries.tcl
read_db $::env(BUILD)/4_pdn.odb
read_sdc constraints/lichen_eq_func.sdc

# PARASITIC ESTIMATES
# Clock nets are estimated on M5, where the tree will run, instead of the platform's average.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

set report [open $::env(BUILD)/5_1_global_place.rpt w]
puts $report "worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
close $report
write_db $::env(BUILD)/5_1_global_place.odb
