#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/scan_shift.sh --level LEVEL --netlist FILE [--netlist FILE]...
                             [--reference FILE]... [--out DIR] [--trace-only]

Traces every scan chain of LEVEL in its gate-level netlist, then simulates the
netlist with Verilator in shift mode (scan_en and test_mode high, every clock at
10 ns) and shifts a pseudo-random pattern through all chains at once. Each
scan_out must repeat its scan_in after exactly the traced chain length, inverted
when the chain has an odd number of inverting stages. Exits 0 only on
SCAN SHIFT PASS.

  --netlist FILE    netlist to simulate; the top needs its partitions' netlists too
  --reference FILE  take the chains from these netlists instead (default: --netlist)
  --out DIR         work directory (default build/scanshift/LEVEL)
  --trace-only      stop after the trace

Examples:
  scripts/scan_shift.sh --level cbt_way --netlist build/cbt_way/6_final.v
  scripts/scan_shift.sh --level cbt --netlist build/cbt/6_final.v \
    --netlist build/cbt_way/6_final.v --netlist build/cbt_lrn/6_final.v
EOF
}

level=
out=
trace_only=0
netlists=()
references=()
threads=${THREADS:-4}

while [ $# -gt 0 ]; do
  case $1 in
    --level|--netlist|--reference|--out)
      [ $# -ge 2 ] || { usage; exit 2; }
      case $1 in
        --level) level=$2 ;;
        --netlist) netlists+=("$2") ;;
        --reference) references+=("$2") ;;
        --out) out=$2 ;;
      esac
      shift 2
      ;;
    --trace-only)
      trace_only=1
      shift
      ;;
    -h|--help)
      usage
      exit 0
      ;;
    *)
      usage
      exit 2
      ;;
  esac
done

finish() {
  echo "SCAN SHIFT $1"
  [ "$1" = PASS ]
  exit
}

[ -n "$level" ] && [ ${#netlists[@]} -gt 0 ] || { usage; exit 2; }
[ ${#references[@]} -gt 0 ] || references=("${netlists[@]}")
out=${out:-build/scanshift/$level}
for file in "${netlists[@]}" "${references[@]}"; do
  if [ ! -s "$file" ]; then
    echo "scan_shift: $file is missing or empty"
    finish FAIL
  fi
done
for tool in python3 yosys verilator; do
  command -v $tool >/dev/null || { echo "scan_shift: $tool not found"; finish FAIL; }
done
if [ -z "${FLOW_HOME:-}" ]; then
  echo "scan_shift: FLOW_HOME is not set"
  finish FAIL
fi
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
# Functions come from the SS views; every corner has the same logic.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for group in AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
    SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz; do
  for flavor in LVT RVT SLVT; do
    file=$lib_dir/asap7sc7p5t_${group/\%/$flavor}
    [ -f "$file" ] || { echo "scan_shift: $file is missing"; finish FAIL; }
    liberty+=("$file")
  done
done
read_commands=
for file in "${liberty[@]}"; do
  read_commands+="read_liberty -ignore_miss_func $file; "
done

# The clock gates have no function in Liberty, so the trace writes their model.
if ! yosys -q -l "$out/cells.log" -p "${read_commands} write_verilog -noattr $out/cells.v" \
    >/dev/null 2>&1; then
  tail -n 5 "$out/cells.log"
  echo "scan_shift: cell models could not be written"
  finish FAIL
fi

# TRACE
models=(rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_64x64.sv)
trace_args=(--level "$level" --out "$out")
for file in "${references[@]}"; do trace_args+=(--netlist "$file"); done
for file in "${liberty[@]}"; do trace_args+=(--liberty "$file"); done
for file in "${models[@]}"; do trace_args+=(--model "$file"); done
python3 scripts/scan_shift_trace.py "${trace_args[@]}" 2>&1 | tee "$out/trace.log"
if [ "${PIPESTATUS[0]}" -ne 0 ] || [ ! -s "$out/chains.txt" ]; then
  finish FAIL
fi
[ $trace_only -eq 1 ] && finish PASS

# BUILD
# Fillers, taps and decaps carry no signal, so they are left out of the simulated copy to
# save build time.
start=$(date +%s)
simulated=()
for index in "${!netlists[@]}"; do
  copy=$out/netlist_$index.v
  grep -v -E '^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);$' "${netlists[$index]}" >"$copy"
  simulated+=("$copy")
done
if ! verilator --binary --timing --timescale 1ps/1ps -j "$threads" -O1 \
    --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Mdir "$out/obj" "$out/cells.v" "$out/extra_cells.sv" "${models[@]}" \
    "${simulated[@]}" "$out/scan_shift_tb.sv" >"$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log"
  echo "scan_shift: Verilator build failed, see $out/build.log"
  finish FAIL
fi
built=$(date +%s)

# SIMULATE
timeout 900 "$out/obj/Vscan_shift_tb" >"$out/sim.log" 2>&1
status=$?
done_at=$(date +%s)
echo "scan_shift: build $((built - start)) s, simulation $((done_at - built)) s"
if [ $status -ne 0 ]; then
  tail -n 5 "$out/sim.log"
  echo "scan_shift: simulator exit $status"
  finish FAIL
fi

# RESULT
# Every line of the log must be known, and every traced chain must pass once.
verdict=PASS
declare -A passed
while IFS= read -r line; do
  case $line in
    "SCAN SHIFT chain "*", PASS")
      echo "$line"
      chain=${line#SCAN SHIFT chain }
      passed[${chain%%:*}]=1
      ;;
    "SCAN SHIFT chain "*", FAIL")
      echo "$line"
      verdict=FAIL
      ;;
    "SCAN SHIFT simulation done"|"- "*)
      ;;
    *)
      echo "scan_shift: unexpected simulator line: $line"
      verdict=FAIL
      ;;
  esac
done <"$out/sim.log"
grep -q '^SCAN SHIFT simulation done$' "$out/sim.log" || { echo "scan_shift: simulation did not finish"; verdict=FAIL; }
while read -r _ chain _; do
  [ -n "${passed[$chain]:-}" ] || verdict=FAIL
done <"$out/chains.txt"
finish $verdict
