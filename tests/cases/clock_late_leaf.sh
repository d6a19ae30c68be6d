#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# One register of u_way1 with its clock leaf delayed by 20 ns must fail the clock tree check,
# and the check must name that register as the latest of clk.
build=${1:-build}
output=$(scripts/flat_timing.sh --clock --build "$build" --extra tests/cases/clock_late_leaf.tcl)
status=$?
echo "$output"

late=$(echo "$output" | sed -n 's/^CLOCK case late leaf \([^ ]*\) .*/\1/p')
if [ $status -ne 1 ] || [ "$(echo "$output" | tail -n 1)" != "CLOCK FAIL" ]; then
  echo "clock_late_leaf: the check did not fail (status $status)"
  exit 1
fi
if [ -z "$late" ] || ! echo "$output" | grep -qF "CLOCK clk latest $late " \
    || ! echo "$output" | grep -q '^CLOCK clk registers .* FAIL$'; then
  echo "clock_late_leaf: clk did not fail on the delayed leaf"
  exit 1
fi
echo "clock_late_leaf: PASS"
