#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# A build folder whose LRN has no parasitics must stop the flat run with an error.
build=${1:-build}
case=build/flat/missing_spef
rm -rf "$case"
for level in cbt_way cbt_lrn cbt; do
  mkdir -p "$case/$level"
  for file in 6_final.v 6_final.spef; do
    ln -s "$(realpath "$build/$level/$file")" "$case/$level/$file"
  done
done
rm "$case/cbt_lrn/6_final.spef"

output=$(scripts/flat_timing.sh --corner slow --build "$case")
status=$?
echo "$output"
if [ $status -ne 2 ] || ! echo "$output" | grep -q "^FLAT ERROR missing parasitics $case/cbt_lrn/6_final.spef$"; then
  echo "flat_missing_spef: the run did not stop on the missing SPEF (status $status)"
  exit 1
fi
echo "flat_missing_spef: PASS"
