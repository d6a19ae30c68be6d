#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# A VDD bump moved 1.6 um west lies between the straps, and the check must stop on it rather
# than let the solver move it onto the nearest VDD node.
db=${1:-build/cbt/6_final.odb}
case=${2:-build/ir/stray_bump}
mkdir -p "$case"
python3 - signoff/cbt.toml "$case/cbt.toml" <<'PYTHON'
import sys
import tomllib

with open(sys.argv[1], "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]
sources["VDD"][0][1] -= 1.6
with open(sys.argv[2], "w") as stream:
    stream.write("[power]\n")
    for net, points in sources.items():
        stream.write(f"sources.{net} = {points!r}\n".replace("'", '"'))
PYTHON

output=$(scripts/ir_grid.sh --db "$db" --config "$case/cbt.toml" --out "$case")
status=$?
echo "$output"
if [ $status -ne 2 ] || ! echo "$output" | tail -n 1 | grep -q "^FAIL ir_grid: 1 of [0-9]* VDD sources lie on no M9 shape of VDD$"; then
  echo "ir_grid_stray_bump: the check did not stop on the stray bump (status $status)"
  exit 1
fi
echo "ir_grid_stray_bump: PASS"
