#!/usr/bin/env bash
set -u

corner=slow
build=build
check=timing
extra=""
while [ $# -gt 0 ]; do
  case "$1" in
    --corner) corner="$2"; shift 2 ;;
    --build) build="$2"; shift 2 ;;
    --clock) check=clock; shift ;;
    --extra) extra="$2"; shift 2 ;;
    *) echo "usage: $0 [--corner slow|fast] [--build DIR] [--clock] [--extra FILE.tcl]" >&2; exit 2 ;;
  esac
done
if [ "$check" = clock ] && [ "$corner" != slow ]; then
  echo "FLAT ERROR the clock tree targets stand at the slow corner" >&2
  exit 2
fi
cd "$(dirname "$0")/.."
command -v sta > /dev/null || { echo "FLAT ERROR sta is not installed" >&2; exit 2; }

mkdir -p "$build/flat"
log="$build/flat/${check}_${corner}${extra:+_$(basename "$extra" .tcl)}.log"
FLAT_CORNER="$corner" FLAT_BUILD="$build" FLAT_CHECK="$check" FLAT_EXTRA="$extra" \
  timeout 1800 sta -exit -threads 2 scripts/flat_timing.tcl > "$log" 2>&1
status=$?

# LOG
# Every line must be the banner, a result line or a known warning. The kit's Liberty has output
# pins with timing groups (1212), which platform.tcl silences in the flow. Tap cells are physical
# and filler cells are physical only and have no Liberty, so sta links them as black boxes (198).
prefix=$([ "$check" = clock ] && echo CLOCK || echo FLAT)
unparsed=$(awk -v prefix="$prefix" '
  NR <= 6 && /^(OpenSTA |License GPL|This is free|under certain|This program comes|$)/ { next }
  /^FLAT / || $0 ~ "^" prefix " " { next }
  /^Warning 1212: .*\/platforms\/asap7\/lib\/NLDM\/.* timing group from output port\.$/ { next }
  /^Warning 198: .* module (TAPCELL|FILLER|FILLERxp5)_ASAP7_75t_(L|R|SL) not found\. Creating black box for / { next }
  { print }' "$log")

grep -E "^(FLAT|CLOCK) " "$log"
if [ -n "$unparsed" ]; then
  echo "$unparsed" | head -20 | sed 's/^/FLAT ERROR unparsed: /'
  echo "FLAT ERROR $(echo "$unparsed" | wc -l) unparsed lines in $log"
  exit 2
fi
if [ $status -ne 0 ]; then
  echo "FLAT ERROR sta ended with status $status, see $log"
  exit 2
fi
verdict=$(tail -n 1 "$log")
case "$verdict" in
  "$prefix PASS") exit 0 ;;
  "$prefix FAIL") exit 1 ;;
  *) echo "FLAT ERROR no verdict in $log"; exit 2 ;;
esac
