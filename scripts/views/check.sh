#!/bin/bash
# Usage: scripts/views/check.sh [BUILD_FOLDER]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/flow}")
cd "$root"

# INPUTS
# CHECK_VIEWS and CHECK_DB override the build folder's views and final database.
views=$(realpath -m "${CHECK_VIEWS:-$build/views}")
database=$(realpath -m "${CHECK_DB:-$build/final.odb}")
work=${CHECK_WORK:-$(mktemp -d)}
mkdir -p "$work"
eval "$(make -s env)"
echo "views $views, database $database, logs in $work"

passed=0
failed=0
run_check() {
  local name=$1
  shift
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep -v '^\[INFO\|^\[WARNING\|^Warning:' "$work/$name.log" | sed 's/^/  /'
  if [ $status -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status)"
    failed=$((failed + 1))
  fi
}

# Copies must equal the files that sign-off and the flow read.
same_file() {
  if cmp -s "$1" "$2"; then
    echo "COPY PASS: $(basename "$1") equals $2"
  else
    echo "COPY FAIL: $1 differs from $2 or is missing"
    return 1
  fi
}

# LAYOUT AND ABSTRACT
run_check gds same_file "$views/lichen_eq.gds" "$build/final.gds"
run_check lef env CHECK_DB="$database" CHECK_LEF="$views/lichen_eq.lef" \
  timeout 600 openroad -no_init -no_splash -threads 1 -exit scripts/views/check_lef.tcl

# NETLIST AND CHAINS
run_check netlist same_file "$views/lichen_eq.v" "$build/final.v"
run_check chains timeout 600 python3 scripts/views/check_chains.py "$views/lichen_eq.v" "$views/lichen_eq_chains.txt"

# SPARE CELLS
# The list against the final database, and against the list written where the groups were
# placed and fixed.
run_check spares env CHECK_DB="$database" CHECK_SPARES="$views/lichen_eq_spares.txt" CHECK_PLACED="$build/5_1_spares.txt" \
  timeout 600 openroad -no_init -no_splash -threads 1 -exit scripts/views/check_spares.tcl

# TIMING MODELS
# Each pair of models is timed by OpenSTA under the block's own budgets and compared with the
# block's port slacks at the same corner and mode.
for corner in slow fast; do
  for mode in func shift; do
    name=${corner}_$mode
    run_check "liberty_$name" timeout 900 python3 scripts/views/check_liberty.py "$views/lichen_eq_${name}_late.lib" \
      "$views/lichen_eq_${name}_early.lib" "$build/9_views_$name.sdc" "$build/9_views_$name.ports" "$work/liberty_$name"
  done
done

# PARASITICS AND CONSTRAINTS
for corner in slow fast; do
  run_check "spef_$corner" same_file "$views/lichen_eq_$corner.spef" "$build/final.spef"
done
for sdc in constraints/*.sdc; do
  run_check "sdc_$(basename "$sdc" .sdc)" same_file "$views/$(basename "$sdc")" "$sdc"
done

# Each mode is read by OpenSTA on the netlist view with a scratch working directory, and must give
# the constraints that the flow reads at the top of the repository.
for mode in func shift; do
  mkdir -p "$work/sdc_load_$mode"
  run_check "sdc_load_$mode" env CHECK_SDC="$views/lichen_eq_$mode.sdc" CHECK_REFERENCE="constraints/lichen_eq_$mode.sdc" \
    CHECK_NETLIST="$views/lichen_eq.v" CHECK_AWAY="$work/sdc_load_$mode" \
    timeout 900 sta -no_init -no_splash -exit scripts/views/check_sdc.tcl
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
