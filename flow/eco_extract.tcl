source flow/libraries.tcl
read_db $::env(BUILD)/7_2_detail_route.odb

# EXTRACTION FOR THE ECO
# A session of its own: extraction drops the router's patches from the database it runs on,
# so the ECO session must not be the one that extracts.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(BUILD)/7_3_eco_before.spef
