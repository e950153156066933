#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fft/synth
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$build"
cd "$root"

for name in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  zcat "$lib/asap7sc7p5t_$name.lib.gz" > "$build/$name.lib"
done
cp "$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$build/SEQ_RVT_SS.lib"
liberty="-liberty $build/AO_RVT_SS_nldm_211120.lib -liberty $build/INVBUF_RVT_SS_nldm_220122.lib
  -liberty $build/OA_RVT_SS_nldm_211120.lib -liberty $build/SIMPLE_RVT_SS_nldm_211120.lib
  -liberty $build/SEQ_RVT_SS.lib"

sources="rtl/leq_pkg.sv rtl/leq_icg.sv rtl/leq_rf32x46.sv rtl/leq_rf64x64.sv rtl/leq_fft_twiddle.sv
  rtl/leq_fft_butterfly.sv rtl/leq_fft_delay.sv rtl/leq_fft_ram_delay.sv rtl/leq_fft_multiplier.sv
  rtl/leq_fft.sv"

TMPDIR=/tmp yosys -q -l "$build/yosys.log" \
  -p "read_liberty -lib $build/SEQ_RVT_SS.lib" \
  -p "read_verilog -lib models/fakeregfile_32x46.v models/fakeregfile_64x64.v" \
  -p "read_slang $(echo $sources) --top leq_fft" \
  -p "synth -top leq_fft -flatten" \
  -p "dfflibmap -liberty $build/SEQ_RVT_SS.lib" \
  -p "abc -D 909 $(echo $liberty)" \
  -p "opt_clean -purge" \
  -p "tee -o $build/stat.txt stat $(echo $liberty)"
grep -E "cells|Chip area" "$build/stat.txt" | head -4
