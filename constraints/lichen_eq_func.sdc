# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Functional operation holds scan_en low, so the scan multiplexers and the clock gates' test
# enables stay out of the functional paths.
set_case_analysis 0 [get_ports scan_en]

# PORT LOADS AND DRIVERS
# The hand-off timing view is written without the drivers, which its writer would count into
# every arc of the view.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {smp_valid smp_data[*] smp_pilot}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n ring_clk ring_rst_n ring_sdi ring_shift ring_update ring_capture scan_en scan_in[*]}]
}
set_load 15 [get_ports {llr_valid llr_data[*]}]
set_load 10 [get_ports {ring_sdo scan_out[*]}]

# The common part is found beside this file, not in the working directory, so that the
# constraints load from the views folder or any other.
source [file join [file dirname [info script]] lichen_eq_common.sdc]

# SCAN PORTS
# In functional operation scan_in reaches only deselected scan inputs, and each scan_out follows
# the last register of its chain and carries nothing. Their 4.0 ns budgets belong to shift and
# are cut here.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
