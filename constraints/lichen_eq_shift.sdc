# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# PORT LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/lichen_eq_common.sdc

# FUNCTIONAL STREAMS
# Shift and capture run at 100 MHz, where the sample and LLR budgets of func leave over 9 ns of
# room. Those ports are timed in func alone.
set_false_path -from [get_ports {smp_valid smp_data[*] smp_pilot}]
set_false_path -to [get_ports {llr_valid llr_data[*]}]

# SCAN ENABLE
set_input_delay {*}$core_arrival -max 4000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
