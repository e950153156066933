#!/bin/bash
# Usage: scripts/scan_shift/run.sh NETLIST STITCH_REPORT
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
report=$2
work=${CHECK_WORK:-$(mktemp -d)}/scan_shift
mkdir -p "$work"

for file in "$netlist" "$report"; do
  if [ ! -s "$file" ]; then
    echo "SCAN SHIFT FAIL: no file $file"
    exit 1
  fi
done
if ! command -v iverilog > /dev/null; then
  echo "SCAN SHIFT FAIL: iverilog not found"
  exit 1
fi

# EXPECTED LENGTHS
# The stitch report gives one line a chain, 'chain N: M flops', for chains 0 to 15.
if ! awk '
  /^chain [0-9]+: [0-9]+ flops$/ { sub(":", "", $2); if ($2 in length_of) exit 1; length_of[$2] = $3; next }
  { print "unparsed stitch report line: " $0 > "/dev/stderr"; exit 1 }
  END {
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in length_of) || length_of[chain] == 0) { print "no length for chain " chain > "/dev/stderr"; exit 1 }
      printf "%x\n", length_of[chain]
    }
    if (length(length_of) != 16) { print "more than 16 chains" > "/dev/stderr"; exit 1 }
  }' "$report" > "$work/lengths.hex"; then
  echo "SCAN SHIFT FAIL: stitch report $report not understood"
  exit 1
fi

# BUILD
"$root/scripts/scan_shift/cell_library.sh" "$work/cells" || { echo "SCAN SHIFT FAIL: cell models"; exit 1; }
if ! iverilog -g2005 -s scan_tb -o "$work/scan.vvp" "$root/scripts/scan_shift/scan_tb.v" \
    "$work/cells/cells_R.v" "$work/cells/cells_L.v" "$work/cells/cells_SL.v" \
    "$root"/models/*.v "$netlist" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -20
  echo "SCAN SHIFT FAIL: netlist does not compile"
  exit 1
fi

# The kit's specify blocks bring one known complaint. Any other warning is a mismatch between
# the netlist and the models.
if grep -v 'sorry: ifnone' "$work/compile.log" | grep -q .; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -20
  echo "SCAN SHIFT FAIL: compiler warnings"
  exit 1
fi

# RUN
timeout 1200 vvp -n "$work/scan.vvp" "+lengths=$work/lengths.hex" > "$work/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$work/sim.log" | tail -20
if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL: simulator exit $status"
  exit 1
fi
grep -q '^SCAN SHIFT PASS' "$work/sim.log"
