#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
placed_way=${PLACED_WAY:-build/cbt_way/3_1_gpl.odb}
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Each step runs with its own log; its exit status is written beside it.
step() {
  local name=$1
  shift
  echo "start  $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo 0 >"$log_dir/$name.status"
  else
    echo 1 >"$log_dir/$name.status"
  fi
  echo "done   $name"
}

# SOURCES
sources() {
  step "sources-$1" signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants \
    --out "build/signoff-ci/$1" -j "$threads"
}

# WAY THROUGH GLOBAL PLACEMENT
way() {
  step synth-cbt_way make LEVEL=cbt_way THREADS="$threads" synth
  step gpl-cbt_way make LEVEL=cbt_way THREADS="$threads" gpl
  step early-cbt_way signoff run signoff/cbt_way.toml --early "$placed_way" \
    --out build/signoff-ci/cbt_way.early -j "$threads"
  step floorplan-cbt_way make LEVEL=cbt_way THREADS="$threads" check_floorplan
}

# FOUR-STATE RESET
reset_x() {
  step reset-x scripts/reset_x.sh
}

# LRN AND TOP FROM THEIR NETLISTS
netlists() {
  for level in cbt_lrn cbt; do
    step "synth-$level" make LEVEL=$level THREADS="$threads" synth
    step "early-$level" signoff run "signoff/$level.toml" --early "build/$level/1_synth.v" \
      --out "build/signoff-ci/$level.early" -j "$threads"
  done
}

# The testbench takes about ten minutes to build, so the levels run side by side.
for level in cbt_way cbt_lrn cbt; do
  sources $level &
done
way &
netlists &
reset_x &
wait

# SUMMARY
passed=0
failed=0
for status in "$log_dir"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = 0 ]; then
    passed=$((passed + 1))
    echo "passed $name"
  else
    failed=$((failed + 1))
    echo "FAILED $name (last lines of $log_dir/$name.log)"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
done

expected=12
if [ $((passed + failed)) -ne $expected ]; then
  echo "only $((passed + failed)) of $expected steps reported"
  failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
