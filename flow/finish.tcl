source flow/libraries.tcl
source flow/timing_setup.tcl
read_db $::env(BUILD)/7_3_eco.odb
timing_setup propagated

# OUTPUTS
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v

# REPORT ON EXTRACTED PARASITICS
# The database and the DEF are written first: extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/final.spef
}
timing_report $::env(BUILD)/8_final
