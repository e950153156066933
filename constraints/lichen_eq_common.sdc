# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files and SRAMs have only a typical view, so they carry twice the cells' derate.
set macro_cells [get_lib_cells {*/fakeregfile_* */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# SAMPLE INPUTS
set sample_ports [get_ports {smp_valid smp_data[*] smp_pilot}]
set_input_delay {*}$core_arrival -max 410 $sample_ports
set_input_delay {*}$core_arrival -min 0 $sample_ports

# LLR OUTPUTS
set llr_ports [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$core_arrival -max 500 $llr_ports
set_output_delay {*}$core_arrival -min 0 $llr_ports

# REGISTER RING PORTS
set ring_inputs [get_ports {ring_sdi ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_arrival -max 4000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 4000 [get_ports ring_sdo]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_sdo]

# SCAN CHAINS
# Chains 0 to 14 shift on clk and chain 15 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_arrival -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_out]

set_input_delay {*}$ring_arrival -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[15]}]

# RESETS
# Each reset pin is asynchronous and lands only on the first stage of its own synchronizer.
# Bound its delay to two core cycles, and drop hold, which has no reference edge at the pin.
set_max_delay 1800 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING CROSSINGS
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock clk]

# Configuration and status cross as held buses behind toggles that are synchronized on the
# receiving side. Only the transit time matters, so it is bounded to two core cycles with hold
# dropped. The bound names registers rather than clocks because scan_en, timed against clk in
# shift, also reaches the ring registers.
set_max_delay 1800 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $ring_registers -to $core_registers
set_max_delay 1800 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $core_registers -to $ring_registers
