#!/bin/bash
# Usage: scripts/reset_sim/run.sh NETLIST [PLUSARGS...]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
shift
work=${CHECK_WORK:-$(mktemp -d)}/reset_sim
mkdir -p "$work"

if [ ! -s "$netlist" ]; then
  echo "RESET SIM FAIL: no netlist $netlist"
  exit 1
fi
if ! command -v iverilog > /dev/null; then
  echo "RESET SIM FAIL: iverilog not found"
  exit 1
fi

# BUILD
"$root/scripts/scan_shift/cell_library.sh" "$work/cells" || { echo "RESET SIM FAIL: cell models"; exit 1; }
if ! iverilog -g2005 -s reset_tb -o "$work/reset.vvp" "$root/scripts/reset_sim/reset_tb.v" \
    "$work/cells/cells_R.v" "$work/cells/cells_L.v" "$work/cells/cells_SL.v" \
    "$root"/models/*.v "$netlist" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -20
  echo "RESET SIM FAIL: netlist does not compile"
  exit 1
fi

# The kit's specify blocks bring one known complaint. Any other warning is a mismatch between
# the netlist and the models.
if grep -v 'sorry: ifnone' "$work/compile.log" | grep -q .; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -20
  echo "RESET SIM FAIL: compiler warnings"
  exit 1
fi

# RUN
timeout 1200 vvp -n "$work/reset.vvp" "$@" > "$work/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$work/sim.log" | tail -16
if [ $status -ne 0 ] || ! grep -q '^RESET SIM PASS$' "$work/sim.log"; then
  [ $status -ne 0 ] && echo "RESET SIM FAIL: simulator exit $status"
  exit 1
fi
