#!/bin/bash
# Usage: scripts/scan_shift/cell_library.sh FOLDER
set -euo pipefail
folder=$1
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$folder"

# THRESHOLD FLAVOURS
# The kit models only the RVT cells. LVT and SLVT cells have the same logic, so each flavour
# gets a run-time copy of the RVT models under its own names.
# The flops' outputs get 10 ps in the copy: the clock tree and the clock gates have no delay in
# simulation, and a flop clocked a few deltas late would otherwise take its neighbour's new value.
for flavour in R L SL; do
  output="$folder/cells_$flavour.v"
  : > "$output"
  for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    source_file="$kit/asap7sc7p5t_$group.v"
    if [ ! -s "$source_file" ]; then
      echo "missing cell models $source_file" >&2
      exit 1
    fi
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
        "$source_file" >> "$output"
  done
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/empty.v" "$(dirname "$0")/cells.v" >> "$output"
done

# Every flop output must have taken the delay.
plain=$(grep -cE '^\s*buf \(QN?, int_fwire_IQN?\);' "$folder/cells_R.v" || true)
delayed=$(grep -cE '^\s*buf #0.01 \(QN?, int_fwire_IQN?\);' "$folder/cells_R.v" || true)
if [ "$plain" -ne 0 ] || [ "$delayed" -eq 0 ]; then
  echo "flop output delay not applied: $plain plain, $delayed delayed" >&2
  exit 1
fi
