#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/reset_x.sh [--replace FILE]... [--cycles N]

Simulates the top cbt in four-state logic with Icarus Verilog, from power-up
with every flop and macro word unknown, through both resets, the core reset
alone, the APB reset alone and both again. After each reset no control output
(lk_rsp_valid, lk_rsp_src_hit, lk_rsp_dst_hit, sn_ready, nt_valid, apb_pready,
apb_pslverr) may be X or Z. Exits 0 only on RESET X PASS.

  --replace FILE  compile FILE instead of the rtl/ file of the module it holds
  --cycles N      core cycles of traffic after each reset (default 300)

This run must fail, because its notification FIFO has a reset removed:
  scripts/reset_x.sh --replace tests/cases/reset_x_no_reset_notify_fifo.sv
EOF
}

out=build/reset_x
cycles=300
declare -A replaced

while [ $# -gt 0 ]; do
  case $1 in
    --replace)
      [ $# -ge 2 ] || { usage; exit 2; }
      module=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "$2" | head -n 1)
      if [ -z "$module" ] || [ ! -f "rtl/$module.sv" ]; then
        echo "reset_x: $2 holds no module of rtl/" >&2
        exit 2
      fi
      replaced[$module]=$2
      shift 2
      ;;
    --cycles)
      [ $# -ge 2 ] || { usage; exit 2; }
      cycles=$2
      shift 2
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

command -v iverilog >/dev/null || { echo "reset_x: iverilog not found" >&2; exit 1; }
command -v vvp >/dev/null || { echo "reset_x: vvp not found" >&2; exit 1; }
mkdir -p "$out"

# SOURCES
sources=(rtl/cbt_pkg.sv)
for file in rtl/*.sv; do
  module=$(basename "$file" .sv)
  [ "$module" = cbt_pkg ] && continue
  sources+=("${replaced[$module]:-$file}")
done
sources+=(rtl/models/*.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/cases/reset_x_tb.sv)

# COMPILE
# Icarus warns about constant part-selects in always_comb sensitivity; that only
# widens the sensitivity and is filtered from the console.
if ! iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb "${sources[@]}" >"$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/compile.log" | head -n 20
  echo "RESET X FAIL: compile"
  exit 1
fi

# SIMULATE
timeout 300 vvp -n "$out/reset_x.vvp" "+cycles=$cycles" >"$out/sim.log" 2>&1
status=$?
grep -v '^VCD' "$out/sim.log" | tail -n 25
if [ $status -ne 0 ]; then
  echo "RESET X FAIL: simulator exit $status"
  exit 1
fi
grep -q '^RESET X PASS$' "$out/sim.log" || exit 1
