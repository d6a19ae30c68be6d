#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/ir_grid.sh [--db FILE] [--views DIR] [--config FILE] [--limits FILE]
                          [--runs FILE] [--way-mw MW] [--lrn-mw MW] [--sdc FILE]
                          [--spef FILE] [--out DIR]

Static IR drop of the top's grid on VDD and VSS at SS, fed from the bumps of the
sign-off configuration, with each partition's power spread over its pin shapes
and the top's cells at their report_power figure. Exits 0 only on a PASS line.

  --db FILE      placed or routed top database (default build/cbt/6_final.odb)
  --views DIR    folder of the partitions' cbt_way/ and cbt_lrn/ views
                 (default: the folder above the database's)
  --config FILE  sign-off configuration with the [power] sources (default signoff/cbt.toml)
  --limits FILE  limits with ir_drop_pct (default signoff/cbt.limits.toml)
  --runs FILE    run table with the partitions' power_mw (default runs/signoff.csv)
  --way-mw MW    power of one WAY, instead of the run table's
  --lrn-mw MW    power of the LRN, instead of the run table's
  --sdc FILE     constraints for the power of the top's cells (default constraints/cbt_func.sdc)
  --spef FILE    parasitics of a routed database (default: estimated from placement)
  --out DIR      work folder (default build/ir)
EOF
}

db=build/cbt/6_final.odb
views=
config=signoff/cbt.toml
limits=signoff/cbt.limits.toml
runs=runs/signoff.csv
way_mw=
lrn_mw=
sdc=constraints/cbt_func.sdc
spef=
out=build/ir
threads=${THREADS:-2}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { usage; exit 2; }
  case $1 in
    --db) db=$2 ;;
    --views) views=$2 ;;
    --config) config=$2 ;;
    --limits) limits=$2 ;;
    --runs) runs=$2 ;;
    --way-mw) way_mw=$2 ;;
    --lrn-mw) lrn_mw=$2 ;;
    --sdc) sdc=$2 ;;
    --spef) spef=$2 ;;
    --out) out=$2 ;;
    *) usage; exit 2 ;;
  esac
  shift 2
done

fail() {
  echo "FAIL ir_grid: $*"
  exit 2
}

[ -n "$views" ] || views=$(dirname "$(dirname "$db")")
for file in "$db" "$config" "$limits" "$sdc" \
  "$views/cbt_way/cbt_way.lef" "$views/cbt_way/cbt_way_ss.lib" \
  "$views/cbt_lrn/cbt_lrn.lef" "$views/cbt_lrn/cbt_lrn_ss.lib"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -z "$spef" ] || [ -f "$spef" ] || fail "missing $spef"
command -v openroad > /dev/null || fail "openroad is not installed"
mkdir -p "$out" || fail "cannot make $out"

# INPUTS
# The bumps come from the sign-off configuration and the limit from the locked limits. The
# partitions' power is the figure of their own sign-off runs unless given here.
inputs=$(python3 - "$config" "$limits" "$runs" "$way_mw" "$lrn_mw" "$out/sources.txt" <<'EOF'
import csv
import sys
import tomllib

config, limits, runs, way_mw, lrn_mw, sources = sys.argv[1:]


def stop(message):
    print(f"ERROR {message}")
    sys.exit(1)


try:
    with open(config, "rb") as stream:
        points = tomllib.load(stream)["power"]["sources"]
    with open(limits, "rb") as stream:
        limit = tomllib.load(stream)["limits"]["ir_drop_pct"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    stop(f"cannot read the sources or the limit: {error!r}")
for net in ("VDD", "VSS"):
    if not points.get(net):
        stop(f"no {net} sources in {config}")
with open(sources, "w") as stream:
    for net, entries in points.items():
        for entry in entries:
            if len(entry) != 3:
                stop(f"unparsed {net} source {entry}")
            layer, x, y = entry
            stream.write(f"{net} {layer} {float(x)} {float(y)}\n")

power = {"cbt_way": way_mw, "cbt_lrn": lrn_mw}
if not all(power.values()):
    try:
        with open(runs) as stream:
            for row in csv.DictReader(stream):
                if row["figure"] == "power_mw" and row["name"] in power and not power[row["name"]]:
                    power[row["name"]] = row["value"]
    except (OSError, KeyError) as error:
        stop(f"cannot read {runs}: {error!r}")
for name, value in power.items():
    try:
        if float(value) <= 0:
            raise ValueError
    except ValueError:
        stop(f"no power figure for {name} (got {value!r})")
print(f"LIMIT {float(limit)}")
print(f"POWER cbt_way {float(power['cbt_way'])} cbt_lrn {float(power['cbt_lrn'])}")
EOF
)
[ $? -eq 0 ] || fail "${inputs#ERROR }"
limit=$(echo "$inputs" | sed -n 's/^LIMIT //p')
power=$(echo "$inputs" | sed -n 's/^POWER //p')
[ -n "$limit" ] && [ -n "$power" ] || fail "unparsed inputs: $inputs"

# RUN
# The bump list has a point every 4 um along each strap under a pad, so each point feeds the
# grid nodes of its rail within a 4 um square.
log=$out/ir_grid.log
EXTRA_LEFS="$views/cbt_way/cbt_way.lef $views/cbt_lrn/cbt_lrn.lef" \
EXTRA_LIBS="$views/cbt_way/cbt_way_ss.lib $views/cbt_lrn/cbt_lrn_ss.lib" \
IR_DB=$db IR_SDC=$sdc IR_SPEF=$spef IR_SOURCES=$out/sources.txt IR_SOURCE_SIZE=4.0 \
IR_POWER=$power IR_OUT=$out \
  /usr/bin/time -v -o "$out/time.txt" timeout 3600 openroad -no_init -exit -threads "$threads" scripts/ir_grid.tcl > "$log" 2>&1
status=$?

# JUDGE
grep "^IR " "$log" | grep -v "^IR DONE$"
seconds=$(sed -n 's/^\s*Elapsed (wall clock) time.*: \(.*\)$/\1/p' "$out/time.txt" 2>/dev/null)
memory=$(sed -n 's/^\s*Maximum resident set size (kbytes): \([0-9]*\)$/\1/p' "$out/time.txt" 2>/dev/null)
[ -n "$memory" ] && echo "IR run $seconds wall, peak memory $(awk -v kb="$memory" 'BEGIN { printf "%.2f", kb / 1048576 }') GB"

# LOG
# Every line must be the banner, a result line, the solver's report or a known note. A warning
# of any tool (an unconnected cell, a constraint that matches nothing) stops the check.
unparsed=$(awk '
  NR <= 4 && /^(OpenROAD |Features included|This program is licensed|Components of this program)/ { next }
  /^IR / { next }
  /^\[INFO (ODB-0227|ODB-0394|ORD-0030|PSM-0015|PSM-0040)\] / { next }
  /^#+( IR report #+)?$/ { next }
  /^(Net|Corner|Total power|Supply voltage|Worstcase voltage|Average voltage|Average IR drop|Worstcase IR drop|Percentage drop) *: / { next }
  { print }' "$log")
[ -z "$unparsed" ] || echo "$unparsed" | head -10 | sed 's/^/IR unparsed: /'
grep -q "^IR ERROR" "$log" && fail "$(grep -m1 "^IR ERROR" "$log" | sed 's/^IR ERROR //')"
[ -z "$unparsed" ] || fail "$(echo "$unparsed" | wc -l) unparsed lines in $log"
[ $status -eq 0 ] || fail "openroad ended with status $status (see $log)"
grep -qx "IR DONE" "$log" || fail "the run stopped early (see $log)"

verdict=0
summary=()
for net in VDD VSS; do
  line=$(grep "^IR $net worst " "$log")
  percent=$(echo "$line" | sed -n 's/^IR [A-Z]* worst [0-9.]* mV \([0-9.]*\) % at .*/\1/p')
  [ -n "$percent" ] || fail "unparsed $net figure: ${line:-none}"
  if awk -v value="$percent" -v limit="$limit" 'BEGIN { exit !(value > limit) }'; then
    verdict=1
    summary+=("$net $percent % above $limit %")
  else
    summary+=("$net $percent % within $limit %")
  fi
done
if [ $verdict -eq 0 ]; then
  echo "PASS ir_grid: ${summary[0]}, ${summary[1]}"
else
  echo "FAIL ir_grid: ${summary[0]}, ${summary[1]}"
fi
exit $verdict
