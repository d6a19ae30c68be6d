#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# A build folder whose LRN netlist is empty must stop the flat run at the link.
build=${1:-build}
case=build/flat/missing_partition
rm -rf "$case"
for level in cbt_way cbt_lrn cbt; do
  mkdir -p "$case/$level"
  for file in 6_final.v 6_final.spef; do
    ln -s "$(realpath "$build/$level/$file")" "$case/$level/$file"
  done
done
rm "$case/cbt_lrn/6_final.v"
touch "$case/cbt_lrn/6_final.v"

output=$(scripts/flat_timing.sh --corner slow --build "$case")
status=$?
echo "$output"
if [ $status -ne 2 ] || ! echo "$output" | grep -q "^FLAT ERROR u_lrn is not linked to the cbt_lrn netlist$"; then
  echo "flat_missing_partition: the run did not stop at the link (status $status)"
  exit 1
fi
echo "flat_missing_partition: PASS"
