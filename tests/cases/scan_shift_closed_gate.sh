#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# The top's scan port gate of chain 14 gets a constant low enable, so the chain never reaches
# scan_out[14]. Both the trace and the shift simulation must fail on it.
top=${1:-build/cbt/6_final.v}
way=${2:-build/cbt_way/6_final.v}
lrn=${3:-build/cbt_lrn/6_final.v}
out=build/scanshift/closed_gate
rm -rf "$out"
mkdir -p "$out"

# CLOSE THE GATE
python3 - "$top" "$out/closed.v" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
found = re.search(r"\sscan_out_gate_14\s*\(", text)
if not found:
    sys.exit("scan_shift_closed_gate: no instance scan_out_gate_14")
end = text.index(";", found.end())
body = text[found.end():end]
closed, count = re.subn(r"\.B\(([^)]*)\)", ".B(1'b0)", body)
if count != 1:
    sys.exit("scan_shift_closed_gate: scan_out_gate_14 has no B connection")
open(sys.argv[2], "w").write(text[:found.end()] + closed + text[end:])
EOF

# TRACE
scripts/scan_shift.sh --level cbt --netlist "$out/closed.v" --netlist "$way" --netlist "$lrn" \
  --out "$out/traced" --trace-only >"$out/traced.log" 2>&1
traced=$?
grep '^SCAN TRACE error' "$out/traced.log" | head -3

# SIMULATION
scripts/scan_shift.sh --level cbt --netlist "$out/closed.v" --netlist "$way" --netlist "$lrn" \
  --reference "$top" --reference "$way" --reference "$lrn" \
  --out "$out/simulated" >"$out/simulated.log" 2>&1
simulated=$?
grep '^SCAN SHIFT chain 14' "$out/simulated.log"

# VERDICT
verdict=0
if [ $traced -eq 0 ] || ! grep -q '^SCAN TRACE error' "$out/traced.log"; then
  echo "scan_shift_closed_gate: the trace did not fail"
  verdict=1
fi
if [ $simulated -eq 0 ] || ! grep -q '^SCAN SHIFT chain 14: .*, FAIL$' "$out/simulated.log"; then
  echo "scan_shift_closed_gate: the simulation did not fail on chain 14"
  verdict=1
fi
[ $verdict -eq 0 ] && echo "scan_shift_closed_gate: both checks failed on the closed gate, as they must"
exit $verdict
