#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

netlist=${1:-build/cbt_way/6_final.v}
out=build/scanshift/broken_chain
rm -rf "$out"
mkdir -p "$out"

# CHAINS OF THE INTACT NETLIST
if ! scripts/scan_shift.sh --level cbt_way --netlist "$netlist" --out "$out/intact" \
    --trace-only >"$out/intact.log" 2>&1; then
  tail -n 5 "$out/intact.log"
  echo "scan_shift_broken_chain: the intact netlist does not trace"
  exit 1
fi

# BREAK
# The middle flop of chain 1 takes its scan input from the middle of chain 0.
python3 tests/cases/scan_shift_break.py "$netlist" "$out/intact/chains.txt" 1 0 "$out/broken.v" || exit 1

# SIMULATION
scripts/scan_shift.sh --level cbt_way --netlist "$out/broken.v" --reference "$netlist" \
  --out "$out/simulated" >"$out/simulated.log" 2>&1
simulated=$?
grep '^SCAN SHIFT' "$out/simulated.log"

# TRACE
scripts/scan_shift.sh --level cbt_way --netlist "$out/broken.v" --out "$out/traced" \
  --trace-only >"$out/traced.log" 2>&1
traced=$?
grep '^SCAN TRACE error' "$out/traced.log"

# VERDICT
# Chain 1 now carries the pattern of chain 0, so its own pattern never reaches scan_out[1].
verdict=0
if [ $simulated -eq 0 ] || [ "$(tail -n 1 "$out/simulated.log")" != "SCAN SHIFT FAIL" ] \
    || ! grep -q '^SCAN SHIFT chain 1: .*, FAIL$' "$out/simulated.log" \
    || ! grep -q '^SCAN SHIFT chain 0: .*, PASS$' "$out/simulated.log"; then
  echo "scan_shift_broken_chain: the simulation did not fail on chain 1 alone"
  verdict=1
fi
if [ $traced -eq 0 ] || ! grep -q '^SCAN TRACE error' "$out/traced.log"; then
  echo "scan_shift_broken_chain: the trace did not fail"
  verdict=1
fi
[ $verdict -eq 0 ] && echo "scan_shift_broken_chain: both checks failed on the broken chain, as they must"
exit $verdict
