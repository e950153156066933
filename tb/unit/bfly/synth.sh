#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/bfly/synth
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out/lib"
export TMPDIR=/tmp

for group in AO OA SIMPLE INVBUF; do
  zcat "$platform"/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz > "$out/lib/$group.lib"
done
cp "$platform"/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$out/lib/SEQ.lib"
printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$out/abc.constr"

# SYNTHESIS
cat > "$out/synth.ys" <<YS
read_liberty -lib $out/lib/SEQ.lib
read_slang --ignore-assertions --top leq_bfly \
  --blackboxed-module fakeregfile_64x64 --blackboxed-module fakeram7_64x256 \
  rtl/leq_pkg.sv rtl/leq_icg.sv rtl/leq_rf64x64.sv rtl/leq_sram64x256.sv \
  models/fakeregfile_64x64.v models/fakeram7_64x256.v \
  rtl/leq_bfly_booth.sv rtl/leq_bfly_dot.sv rtl/leq_bfly_coef.sv rtl/leq_bfly.sv
synth -top leq_bfly -flatten
dfflibmap -liberty $out/lib/SEQ.lib -dont_use SDF* -dont_use ICG*
abc -D 909 -script $FLOW_HOME/scripts/abc_speed.script -constr $out/abc.constr \
  -liberty $out/lib/AO.lib -liberty $out/lib/OA.lib -liberty $out/lib/SIMPLE.lib -liberty $out/lib/INVBUF.lib \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
stat
write_verilog -noattr $out/leq_bfly.v
YS
yosys -q -l "$out/yosys.log" -s "$out/synth.ys" > /dev/null

# BUFFERING AND TIMING
# Without placement the wires are estimated from the layer RC only.
cat > "$out/timing.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lib [glob $out/lib/*.lib] { read_liberty \$lib }
read_verilog $out/leq_bfly.v
link_design leq_bfly
create_clock -name clk -period 909 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
source $platform/setRC.tcl
set_max_fanout 12 [current_design]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
repair_design
repair_timing -setup
report_worst_slack -max
report_checks -path_delay max -fields {fanout}
puts "cells after buffering: [llength [get_cells *]]"
TCL
openroad -no_splash -exit "$out/timing.tcl" > "$out/timing.log" 2>&1

grep -E "cells$|DFFHQx4" "$out/yosys.log" | tail -2
grep -E "worst slack|cells after" "$out/timing.log"
