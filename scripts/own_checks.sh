#!/bin/bash
# Usage: scripts/own_checks.sh [BUILD_FOLDER]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
for name in CHECK_DB CHECK_START_DB CHECK_NETLIST CHECK_SPEF CHECK_WORK; do
  if [ -n "${!name:-}" ]; then
    export "$name=$(realpath -m "${!name}")"
  fi
done
build=$(realpath -m "${1:-$root/build/flow}")
cd "$root"

# INPUTS
# CHECK_DB, CHECK_NETLIST and CHECK_SPEF override the final views of the build folder, and
# CHECK_START_DB the floorplan that utilization is judged on.
export CHECK_DB=${CHECK_DB:-$build/final.odb}
netlist=${CHECK_NETLIST:-$build/final.v}
stitch_report=$build/5_2_scan_stitch.rpt
if [ -z "${CHECK_SPEF:-}" ] && [ -s "$build/final.spef" ]; then
  export CHECK_SPEF=$build/final.spef
fi
export CHECK_WORK=${CHECK_WORK:-$(mktemp -d)}
mkdir -p "$CHECK_WORK"
eval "$(make -s env)"
export FLOW_HOME TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS
parasitics=${CHECK_SPEF:-extracted}
[ -n "${CHECK_ESTIMATE:-}" ] && [ -z "${CHECK_SPEF:-}" ] && parasitics="placement estimate"
echo "database $CHECK_DB, netlist $netlist, parasitics $parasitics, logs in $CHECK_WORK"

openroad_check() {
  timeout 1800 openroad -no_init -no_splash -threads 4 -exit "$1"
}

# CHECKS
passed=0
failed=0
run_check() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$CHECK_WORK/$name.log" 2>&1
  local status=$?
  grep -v '^\[INFO\|^\[WARNING\|^Warning:\|\$finish called' "$CHECK_WORK/$name.log" | sed 's/^/  /'
  if [ $status -eq 0 ]; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s, exit $status)"
    failed=$((failed + 1))
  fi
}

run_check scan_shift scripts/scan_shift/run.sh "$netlist" "$stitch_report"
run_check reset_sim scripts/reset_sim/run.sh "$netlist"
run_check slvt_share openroad_check scripts/slvt_share.tcl
run_check utilization env CHECK_DB="${CHECK_START_DB:-$build/3_floorplan.odb}" timeout 1800 openroad -no_init -no_splash -threads 4 -exit scripts/utilization.tcl
run_check clock_report openroad_check scripts/clock_report.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
