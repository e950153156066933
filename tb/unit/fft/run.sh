#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fft/unit
mkdir -p "$build"
cd "$root"

PYTHONPATH=model python3 -m leq.fft > "$build/leq_fft_twiddle.sv"
cmp "$build/leq_fft_twiddle.sv" rtl/leq_fft_twiddle.sv

python3 tb/unit/fft/gen_vectors.py --seed "${SEED:-1}" --out "$build"

sources="rtl/leq_pkg.sv rtl/leq_icg.sv rtl/leq_rf32x46.sv rtl/leq_rf64x64.sv
  models/fakeregfile_32x46.v models/fakeregfile_64x64.v tb/unit/fft/icg_cell.sv
  rtl/leq_fft_twiddle.sv rtl/leq_fft_butterfly.sv rtl/leq_fft_delay.sv
  rtl/leq_fft_ram_delay.sv rtl/leq_fft_multiplier.sv rtl/leq_fft.sv"

verilator --lint-only -Wall tb/unit/fft/lint.vlt $sources --top-module leq_fft

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -Mdir "$build/obj" -o tb_fft $sources tb/unit/fft/tb_fft.sv --top-module tb_fft > "$build/verilator.log"
"$build/obj/tb_fft" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" +vectors="$build" | tee "$build/verilator.txt"
grep -q PASS "$build/verilator.txt"

