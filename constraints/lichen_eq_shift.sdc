# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# PORT LOADS AND DRIVERS
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The common part is found beside this file, not in the working directory, so that the
# constraints load from the views folder or any other.
source [file join [file dirname [info script]] lichen_eq_common.sdc]

# FUNCTIONAL STREAMS
# Capture at 100 MHz takes the sample pins and drives the LLR pins too, so they keep a bound
# here, held like the other 100 MHz interface on the south edge.
set sample_ports [get_ports {smp_valid smp_data[*] smp_pilot}]
set_input_delay {*}$core_arrival -max 4000 $sample_ports
set_input_delay {*}$core_arrival -min 0 $sample_ports
set llr_ports [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$core_arrival -max 4000 $llr_ports
set_output_delay {*}$core_arrival -min 0 $llr_ports

# SCAN ENABLE
set_input_delay {*}$core_arrival -max 4000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
