#!/usr/bin/env bash
# Judges the built levels: the sign-off command on each level, then the project's own scripts for
# the targets that the command does not measure. Called by make signoff after the builds.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
log_dir=build/signoff-own
rm -rf "$log_dir"
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  echo "start  $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo 0 >"$log_dir/$name.status"
  else
    echo 1 >"$log_dir/$name.status"
  fi
  echo "done   $name"
}

measure() {
  openroad -python -exit scripts/measure.py "$@"
}

# SIGN-OFF COMMAND
# The partitions come first, since the top's check of its levels reads their runs.
for level in cbt_way cbt_lrn; do
  step "signoff-$level" signoff run "signoff/$level.toml" -j "$threads" --record &
done
wait
step signoff-cbt signoff run signoff/cbt.toml -j "$threads" --record

# OWN MEASUREMENTS
step utilization-cbt_way measure utilization --level cbt_way --db build/cbt_way/6_final.odb
step utilization-cbt_lrn measure utilization --level cbt_lrn --db build/cbt_lrn/6_final.odb
step channels measure channels --db build/cbt/6_final.odb
for level in cbt_way cbt_lrn cbt; do
  step "pins-$level" measure pins --level "$level" --db "build/$level/6_final.odb"
done
step slvt measure slvt --db build/cbt_way/6_final.odb --db build/cbt_lrn/6_final.odb --db build/cbt/6_final.odb
step flat-slow scripts/flat_timing.sh --corner slow
step flat-fast scripts/flat_timing.sh --corner fast
step clock-tree scripts/flat_timing.sh --clock
step scan-cbt_way scripts/scan_shift.sh --level cbt_way --netlist build/cbt_way/6_final.v
step scan-cbt_lrn scripts/scan_shift.sh --level cbt_lrn --netlist build/cbt_lrn/6_final.v
step scan-cbt scripts/scan_shift.sh --level cbt --netlist build/cbt/6_final.v \
  --netlist build/cbt_way/6_final.v --netlist build/cbt_lrn/6_final.v
step reset-x scripts/reset_x.sh
# The command's ir check takes each partition's whole power at one node of its supply pin, so
# the top's grid is judged here as well, with each partition's current spread over its pins.
step ir-grid scripts/ir_grid.sh --db build/cbt/6_final.odb --spef build/cbt/6_final.spef --out build/ir

# SUMMARY
# A sign-off run passes here when its verdict is PASS, or OPEN with every miss on the pending list.
failed=0
for status in "$log_dir"/*.status; do
  name=$(basename "$status" .status)
  verdict=$(grep -h "^SIGNOFF\|^MEASURE \(PASS\|FAIL\)$\|^FLAT \(PASS\|FAIL\)\|^CLOCK \(PASS\|FAIL\)\|^SCAN SHIFT \(PASS\|FAIL\)\|^RESET X\|^PASS ir_grid\|^FAIL ir_grid" \
    "$log_dir/$name.log" | tail -n 1)
  if [ "$(cat "$status")" = 0 ]; then
    echo "passed $name: $verdict"
  else
    failed=$((failed + 1))
    echo "FAILED $name: ${verdict:-no verdict} (log $log_dir/$name.log)"
  fi
done
echo "$failed of $(ls "$log_dir"/*.status | wc -l) steps failed"
[ "$failed" -eq 0 ]
