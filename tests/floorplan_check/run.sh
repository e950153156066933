#!/bin/bash
# Usage: tests/floorplan_check/run.sh PLACED_ODB FLOORPLAN_ODB
set -u
caught=0
missed=0
for fault in outline utilization keepout_place keepout_cells keepout_routing keepout_metal pin_sides macro_orientation routing_layers slvt_share scan_chains; do
  if FAULT=$fault CHECK_DB=$1 CHECK_START_DB=$2 openroad -no_init -no_splash -exit tests/floorplan_check/faults.tcl 2>&1 | grep -q "^CAUGHT $fault"; then
    echo "caught $fault"
    caught=$((caught + 1))
  else
    echo "missed $fault"
    missed=$((missed + 1))
  fi
done
echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
