#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/bfly
mkdir -p "$out"

latencies=${*:-"$(sed -n 's/.*FftLatency = \([0-9]*\);.*/\1/p' rtl/leq_pkg.sv) 70 90"}

for latency in $latencies; do
  python3 tb/unit/bfly/gen.py --latency "$latency" --out "$out/l$latency"
  verilator --binary -j 0 --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 \
    --top-module tb_bfly -GFftLatency="$latency" --Mdir "$out/obj_l$latency" -o tb_bfly \
    rtl/leq_pkg.sv rtl/leq_icg.sv rtl/leq_rf64x64.sv rtl/leq_sram64x256.sv \
    models/fakeregfile_64x64.v models/fakeram7_64x256.v tb/unit/bfly/ICGx2_ASAP7_75t_R.sv \
    rtl/leq_bfly_booth.sv rtl/leq_bfly_dot.sv rtl/leq_bfly_coef.sv rtl/leq_bfly.sv \
    tb/unit/bfly/bfly_field_check.sv tb/unit/bfly/tb_bfly.sv > "$out/verilator_l$latency.log"
  echo "FftLatency $latency"
  "$out/obj_l$latency/tb_bfly" +vectors="$out/l$latency"
done
