#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# scripts/check_floorplan.py must fail on a chain whose scan port gate no longer opens with
# scan_en. The case closes the WAY's chain-0 output gate in its stitched placement.
level=${1:-cbt_way}
db=${2:-build/$level/3_2_scan.odb}
out=build/check_cases
mkdir -p "$out"
[ -f "$db" ] || { echo "check_floorplan_closed_gate: no database $db"; exit 1; }

openroad -python -exit tests/cases/check_floorplan_closed_gate.py "$db" "$out/closed_gate.odb" \
  >"$out/closed_gate_edit.log" 2>&1 || { tail -5 "$out/closed_gate_edit.log"; exit 1; }
openroad -python -exit scripts/check_floorplan.py --level "$level" --db "$out/closed_gate.odb" \
  >"$out/closed_gate.log" 2>&1
status=$?
grep '^FAIL' "$out/closed_gate.log" | head -5
if [ $status -eq 0 ] || ! grep -q '^FAIL scan' "$out/closed_gate.log"; then
  echo "check_floorplan_closed_gate: check_floorplan passed a chain behind a closed gate"
  exit 1
fi
echo "check_floorplan_closed_gate: check_floorplan failed on the closed gate, as it must"
