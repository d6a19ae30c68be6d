#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# A scan port gate gets a constant low enable, so its chain never reaches its scan_out. Both the
# trace and the shift simulation must fail on it. By default the top's chain-14 gate is closed,
# in the top's netlist with both partitions'; LEVEL=cbt_way (or cbt_lrn) CHAIN=N closes the
# output gate of chain N in that partition's own netlist.
level=${LEVEL:-cbt}
chain=${CHAIN:-14}
top=${1:-build/$level/6_final.v}
way=${2:-build/cbt_way/6_final.v}
lrn=${3:-build/cbt_lrn/6_final.v}
out=build/scanshift/closed_gate_$level
if [ "$level" = cbt ]; then
  others=(--netlist "$way" --netlist "$lrn")
  references=(--reference "$top" --reference "$way" --reference "$lrn")
else
  others=()
  references=(--reference "$top")
fi
rm -rf "$out"
mkdir -p "$out"

# CLOSE THE GATE
python3 - "$top" "$out/closed.v" "$chain" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
gate = f"scan_out_gate_{sys.argv[3]}"
found = re.search(r"\s" + gate + r"\s*\(", text)
if not found:
    sys.exit(f"scan_shift_closed_gate: no instance {gate}")
end = text.index(";", found.end())
body = text[found.end():end]
closed, count = re.subn(r"\.B\(([^)]*)\)", ".B(1'b0)", body)
if count != 1:
    sys.exit(f"scan_shift_closed_gate: {gate} has no B connection")
open(sys.argv[2], "w").write(text[:found.end()] + closed + text[end:])
EOF

# TRACE
scripts/scan_shift.sh --level "$level" --netlist "$out/closed.v" "${others[@]}" \
  --out "$out/traced" --trace-only >"$out/traced.log" 2>&1
traced=$?
grep '^SCAN TRACE error' "$out/traced.log" | head -3

# SIMULATION
scripts/scan_shift.sh --level "$level" --netlist "$out/closed.v" "${others[@]}" \
  "${references[@]}" --out "$out/simulated" >"$out/simulated.log" 2>&1
simulated=$?
grep "^SCAN SHIFT chain $chain" "$out/simulated.log"

# VERDICT
verdict=0
if [ $traced -eq 0 ] || ! grep -q '^SCAN TRACE error' "$out/traced.log"; then
  echo "scan_shift_closed_gate: the trace did not fail"
  verdict=1
fi
if [ $simulated -eq 0 ] || ! grep -q "^SCAN SHIFT chain $chain: .*, FAIL\$" "$out/simulated.log"; then
  echo "scan_shift_closed_gate: the simulation did not fail on chain $chain"
  verdict=1
fi
[ $verdict -eq 0 ] && echo "scan_shift_closed_gate: both checks failed on the closed gate, as they must"
exit $verdict
