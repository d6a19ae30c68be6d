#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# Flat timing with a setup margin of one period on clk must fail on setup at the slow corner.
build=${1:-build}
output=$(scripts/flat_timing.sh --corner slow --build "$build" --extra tests/cases/flat_no_margin.tcl)
status=$?
echo "$output"

wns=$(echo "$output" | sed -n 's/^FLAT setup slow wns \([-0-9.]*\) .*/\1/p')
if [ $status -ne 1 ] || [ "$(echo "$output" | tail -n 1)" != "FLAT FAIL" ]; then
  echo "flat_no_margin: the check did not fail (status $status)"
  exit 1
fi
if [ -z "$wns" ] || ! awk -v wns="$wns" 'BEGIN { exit !(wns < 0) }'; then
  echo "flat_no_margin: no negative setup slack reported"
  exit 1
fi
echo "flat_no_margin: PASS"
