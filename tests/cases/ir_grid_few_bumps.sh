#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# Fed from the westmost column of bumps alone, the grid must fail its IR limit on both rails.
db=${1:-build/cbt/6_final.odb}
case=${2:-build/ir/few_bumps}
mkdir -p "$case"
python3 - signoff/cbt.toml "$case/cbt.toml" <<'PYTHON'
import sys
import tomllib

with open(sys.argv[1], "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]
with open(sys.argv[2], "w") as stream:
    stream.write("[power]\n")
    for net, points in sources.items():
        west = min(x for _, x, _ in points)
        kept = [point for point in points if point[1] == west]
        stream.write(f"sources.{net} = {kept!r}\n".replace("'", '"'))
PYTHON

output=$(scripts/ir_grid.sh --db "$db" --config "$case/cbt.toml" --out "$case")
status=$?
echo "$output"
if [ $status -ne 1 ] || ! echo "$output" | tail -n 1 | grep -q "^FAIL ir_grid: VDD [0-9.]* % above .*, VSS [0-9.]* % above "; then
  echo "ir_grid_few_bumps: the check did not fail on both rails (status $status)"
  exit 1
fi
echo "ir_grid_few_bumps: PASS"
