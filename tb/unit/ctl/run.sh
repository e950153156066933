#!/bin/sh
# Build the control bench with Verilator and run every scenario, then again four-state
# under Icarus when Icarus can read the package.
set -e
cd "$(dirname "$0")/../../.."
out=build/ctl/tb
mkdir -p $out
sources="rtl/leq_pkg.sv rtl/leq_icg.sv rtl/leq_sync.sv rtl/leq_reset_sync.sv rtl/leq_rf64x64.sv
  rtl/leq_ctl.sv rtl/leq_ctl_writer.sv rtl/leq_ctl_seq.sv rtl/leq_ctl_frame.sv rtl/leq_ctl_cross.sv
  rtl/leq_ring.sv models/fakeregfile_64x64.v
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  tb/unit/ctl/tb_ctl.sv"
scenarios="${SCENARIOS:-nominal jitter stall pilots resets snapshot}"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --Mdir $out --top-module tb_ctl -Irtl $sources > $out/build.log
status=0
for scenario in $scenarios; do
  $out/Vtb_ctl +scenario=$scenario > $out/$scenario.log
  grep -E "^(ERROR|PASS|FAIL)" $out/$scenario.log
  grep -q "^PASS" $out/$scenario.log || status=1
done

if iverilog -g2012 -o $out/tb_ctl.vvp -s tb_ctl -Irtl $sources > $out/icarus.log 2>&1; then
  for scenario in $scenarios; do
    vvp -n $out/tb_ctl.vvp +scenario=$scenario > $out/$scenario.icarus.log
    grep -E "^(ERROR|PASS|FAIL)" $out/$scenario.icarus.log | sed 's/^/four-state /'
    grep -q "^PASS" $out/$scenario.icarus.log || status=1
    ! grep -q "ERROR" $out/$scenario.icarus.log || status=1
  done
else
  echo "four-state run skipped: Icarus cannot read the sources (see $out/icarus.log)"
fi
exit $status
