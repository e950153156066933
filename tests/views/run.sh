#!/bin/bash
# Usage: tests/views/run.sh [BUILD_FOLDER]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/flow}")
cd "$root"
views=$build/views
database=$build/final.odb
work=${CHECK_WORK:-$(mktemp -d)}
mkdir -p "$work"
eval "$(make -s env)"
echo "views $views, database $database, work in $work"

# A bad view is caught when its check fails and names the fault's symptom.
caught=0
missed=0
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$work/$name.log"; then
    echo "caught $name: $(grep -E "$pattern" "$work/$name.log" | head -1)"
    caught=$((caught + 1))
  else
    echo "missed $name (exit $status, see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

damage() {
  python3 tests/views/damage.py "$@" > "$work/damage_$1.log" 2>&1 && grep -q "^DAMAGED $1" "$work/damage_$1.log"
}

not_prepared() {
  echo "missed $1 (damaged view not made, see $work/damage_$1.log)"
  missed=$((missed + 1))
}

lef_check() {
  CHECK_DB=$1 CHECK_LEF=$2 timeout 600 openroad -no_init -no_splash -threads 1 -exit scripts/views/check_lef.tcl
}

liberty_check() {
  python3 scripts/views/check_liberty.py "$1" "$2" "$build/9_views_$3.sdc" "$build/9_views_$3.ports" "$work/liberty_$4"
}

# UNDAMAGED
# The same checks must pass on the views as built, or a caught fault proves nothing.
if CHECK_WORK=$work/undamaged scripts/views/check.sh "$build" > "$work/undamaged.log" 2>&1; then
  echo "undamaged views pass: $(tail -1 "$work/undamaged.log")"
else
  echo "undamaged views fail, see $work/undamaged.log"
  missed=$((missed + 1))
fi

# ABSTRACT
for fault in lef_pin_missing lef_pin_moved lef_size lef_keepout_covered; do
  damage $fault "$views/lichen_eq.lef" "$work/$fault.lef" || { not_prepared $fault; continue; }
  case $fault in
    lef_pin_missing)     pattern='pin smp_data\[3\] missing' ;;
    lef_pin_moved)       pattern='pin llr_valid shapes' ;;
    lef_size)            pattern='^SIZE ' ;;
    lef_keepout_covered) pattern='on M3 covers the open area' ;;
  esac
  expect_failure $fault "$pattern" lef_check "$database" "$work/$fault.lef"
done
if CHECK_DB=$database DAMAGED=$work/keepout_lost.odb timeout 600 openroad -no_init -no_splash -threads 1 -exit \
    tests/views/damage_db.tcl > "$work/damage_keepout_lost.log" 2>&1 && grep -q '^DAMAGED keepout_lost: [1-9]' "$work/damage_keepout_lost.log"; then
  expect_failure keepout_lost 'no routing obstruction on M1, so the keep-out is lost' lef_check "$work/keepout_lost.odb" "$views/lichen_eq.lef"
else
  not_prepared keepout_lost
fi
rm -f "$work/keepout_lost.odb"

# CHAINS
for fault in chains_length chains_clock; do
  damage $fault "$views/lichen_eq_chains.txt" "$work/$fault.txt" || { not_prepared $fault; continue; }
  case $fault in
    chains_length) pattern='^chain 7: length ([0-9]+) in the description, [0-9]+ in the netlist' ;;
    chains_clock)  pattern='^chain 15: clock clk in the description, ring_clk' ;;
  esac
  expect_failure $fault "$pattern" python3 scripts/views/check_chains.py "$views/lichen_eq.v" "$work/$fault.txt"
done
if damage netlist_cut "$views/lichen_eq.v" "$work/netlist_cut.v" "$views/lichen_eq_chains.txt"; then
  expect_failure netlist_cut '^chain 5: .* does not reach scan_out\[5\]' python3 scripts/views/check_chains.py "$work/netlist_cut.v" "$views/lichen_eq_chains.txt"
else
  not_prepared netlist_cut
fi

# SPARE CELLS
spares_check() {
  CHECK_DB=$1 CHECK_SPARES=$2 CHECK_PLACED=$build/5_1_spares.txt timeout 600 openroad -no_init -no_splash -threads 1 -exit scripts/views/check_spares.tcl
}
for fault in spares_view_moved spares_view_dropped; do
  damage $fault "$views/lichen_eq_spares.txt" "$work/$fault.txt" || { not_prepared $fault; continue; }
  case $fault in
    spares_view_moved)   pattern='^spare_30_xor: the view gives' ;;
    spares_view_dropped) pattern='^spare_41_flop: in the database, not in the view' ;;
  esac
  expect_failure $fault "$pattern" spares_check "$database" "$work/$fault.txt"
done
if CHECK_DB=$database DAMAGED=$work/spares_touched.odb FAULT=spares_touched timeout 600 openroad -no_init -no_splash -threads 1 -exit \
    tests/views/damage_db.tcl > "$work/damage_spares_touched.log" 2>&1 && grep -q '^DAMAGED spares_touched' "$work/damage_spares_touched.log"; then
  expect_failure spares_touched '^spare_50_nand_1: NAND2xp5_ASAP7_75t_R at placement, NAND2xp67_ASAP7_75t_R now' spares_check "$work/spares_touched.odb" "$views/lichen_eq_spares.txt"
  grep -q '^spare_12_aoi22: moved from' "$work/spares_touched.log" || { echo "missed spares_touched (the moved gate is not named)"; missed=$((missed + 1)); }
else
  not_prepared spares_touched
fi
rm -f "$work/spares_touched.odb"

# TIMING MODELS
late=$views/lichen_eq_slow_func_late.lib
early=$views/lichen_eq_slow_func_early.lib
for fault in liberty_setup liberty_output liberty_setup_optimistic liberty_pin_missing; do
  damage $fault "$late" "$work/$fault.lib" || { not_prepared $fault; continue; }
  case $fault in
    liberty_setup)            pattern='^smp_data\[3\] setup: .* pessimistic by 50' ;;
    liberty_output)           pattern='^llr_data\[7\] setup: .* pessimistic by 100' ;;
    liberty_setup_optimistic) pattern='^smp_data\[3\] setup: .* optimistic by 3\.0' ;;
    liberty_pin_missing)      pattern='early and late models differ in cell or pins' ;;
  esac
  expect_failure $fault "$pattern" liberty_check "$work/$fault.lib" "$early" slow_func $fault
done
if damage liberty_hold_optimistic "$early" "$work/liberty_hold_optimistic.lib"; then
  expect_failure liberty_hold_optimistic '^llr_data\[7\] hold: .* optimistic by 3\.0' \
    liberty_check "$late" "$work/liberty_hold_optimistic.lib" slow_func hold_optimistic
else
  not_prepared liberty_hold_optimistic
fi
# The writer's own model, before its output arcs are fitted, is late at the outputs for hold.
expect_failure liberty_unfitted '^llr_\S+ hold: .* optimistic by' \
  liberty_check "$build/9_views_slow_func.lib.raw" "$build/9_views_slow_func.lib.raw" slow_func unfitted
expect_failure liberty_corner 'out of bounds, lichen_eq_fast_func' \
  liberty_check "$views/lichen_eq_fast_func_late.lib" "$views/lichen_eq_fast_func_early.lib" slow_func corner

# CONSTRAINTS
# The damaged view stands beside a copy of the common part, so only the folder that it is read
# from can fail it.
mkdir -p "$work/sdc_common_from_cwd" "$work/sdc_common_from_cwd_away"
cp "$views/lichen_eq_common.sdc" "$work/sdc_common_from_cwd/"
if damage sdc_common_from_cwd "$views/lichen_eq_func.sdc" "$work/sdc_common_from_cwd/lichen_eq_func.sdc"; then
  expect_failure sdc_common_from_cwd '^SDC LOAD FAIL: lichen_eq_func.sdc stops when read in' \
    env CHECK_SDC="$work/sdc_common_from_cwd/lichen_eq_func.sdc" CHECK_REFERENCE=constraints/lichen_eq_func.sdc \
    CHECK_NETLIST="$views/lichen_eq.v" CHECK_AWAY="$work/sdc_common_from_cwd_away" \
    timeout 900 sta -no_init -no_splash -exit scripts/views/check_sdc.tcl
else
  not_prepared sdc_common_from_cwd
fi

# COPIES AND DRIVER
mkdir -p "$work/copies" "$work/no_views"
for file in "$views"/*; do
  ln -sf "$file" "$work/copies/"
done
rm -f "$work/copies/lichen_eq_slow.spef"
head -c 1000000 "$views/lichen_eq_slow.spef" > "$work/copies/lichen_eq_slow.spef"
expect_failure spef_truncated '^  COPY FAIL: .*lichen_eq_slow.spef' env CHECK_VIEWS="$work/copies" CHECK_WORK="$work/copies_check" scripts/views/check.sh "$build"
expect_failure views_missing '^0 passed, 16 failed' env CHECK_VIEWS="$work/no_views" CHECK_WORK="$work/no_views_check" scripts/views/check.sh "$build"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
