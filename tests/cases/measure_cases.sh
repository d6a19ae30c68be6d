#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

openroad_python="openroad -python -exit"
measure="$openroad_python scripts/measure.py"
cases=tests/cases
work=build/measure/cases
rm -rf "$work"
mkdir -p "$work"

# INPUTS
# The newest database of each level, unless one is given.
newest() {
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "build/$1/$stage.odb" ]; then
      echo "build/$1/$stage.odb"
      return
    fi
  done
  echo "build/$1/6_final.odb"
}
way=${WAY_DB:-$(newest cbt_way)}
lrn=${LRN_DB:-$(newest cbt_lrn)}
top=${TOP_DB:-$(newest cbt)}
echo "inputs: $way $lrn $top"

right=0
wrong=0

# A case names the verdict it needs and the item line that must carry it.
expect() {
  local verdict=$1 name=$2 item=$3
  shift 3
  "$@" >"$work/$name.log" 2>&1
  local status=$?
  local last line
  last=$(grep '^MEASURE' "$work/$name.log" | tail -n 1)
  line=$(grep -E "^MEASURE $item.* $verdict\$" "$work/$name.log" | head -n 1)
  if { [ "$verdict" = FAIL ] && [ $status -ne 0 ] && [ "$last" = "MEASURE FAIL" ] && [ -n "$line" ]; } ||
     { [ "$verdict" = PASS ] && [ -n "$line" ]; }; then
    right=$((right + 1))
    echo "ok     $name: $line"
  else
    wrong=$((wrong + 1))
    echo "WRONG  $name: wanted $verdict on '$item', exit $status, last line '$last' ($work/$name.log)"
  fi
}

# Corrupted copies are written by the case scripts and must exist before they are measured.
corrupt() {
  local name=$1
  shift
  if ! $openroad_python "$@" >"$work/$name.make.log" 2>&1; then
    echo "WRONG  $name: the case script failed ($work/$name.make.log)"
    wrong=$((wrong + 1))
    return 1
  fi
}

# CLEAN INPUTS
# Printed for comparison only. A clean input may miss a target while the design grows.
for command in "utilization --level cbt_way --db $way" "utilization --level cbt_lrn --db $lrn" \
  "channels --db $top" "pins --level cbt_way --db $way" "pins --level cbt_lrn --db $lrn" \
  "pins --level cbt --db $top" "slvt --db $way --db $lrn --db $top"; do
  $measure $command 2>&1 | grep -E '^MEASURE (PASS|FAIL)$' | sed "s|^|clean  $command: |"
done

# MISSING INPUTS
expect FAIL missing-database "database" $measure utilization --level cbt_way --db "$work/absent.odb"
expect FAIL missing-partition "slvt overall" $measure slvt --db "$way" --db "$top"

# UTILIZATION
# The core is first fitted to the target, so that the corrupted copy starts from a passing one.
corrupt fitted $cases/measure_core_resized.py "$way" "$work/way_fitted.odb" 52 &&
  expect PASS utilization-fitted "utilization cbt_way" $measure utilization --level cbt_way --db "$work/way_fitted.odb"
corrupt removed $cases/measure_cells_removed.py "$work/way_fitted.odb" "$work/way_removed.odb" &&
  expect FAIL utilization-removed "utilization cbt_way" $measure utilization --level cbt_way --db "$work/way_removed.odb"
corrupt shrunk $cases/measure_core_resized.py "$lrn" "$work/lrn_shrunk.odb" 62 &&
  expect FAIL utilization-shrunk "utilization cbt_lrn" $measure utilization --level cbt_lrn --db "$work/lrn_shrunk.odb"

# CHANNELS
corrupt moved $cases/measure_partition_moved.py "$top" "$work/top_moved.odb" u_way0 -20 0 &&
  expect FAIL channels-moved "channels u_way0 east" $measure channels --db "$work/top_moved.odb"

# PINS
corrupt way-pin $cases/measure_pin_moved.py "$way" "$work/way_pin.odb" lk_valid north 0.5 &&
  expect FAIL pins-way "pins cbt_way" $measure pins --level cbt_way --db "$work/way_pin.odb"
corrupt lrn-pin $cases/measure_pin_moved.py "$lrn" "$work/lrn_pin.odb" "rb_data[0]" east 0.9 &&
  expect FAIL pins-lrn "pins cbt_lrn .*rb_" $measure pins --level cbt_lrn --db "$work/lrn_pin.odb"
corrupt top-pin $cases/measure_pin_moved.py "$top" "$work/top_pin.odb" lk_req_valid south 0.8 &&
  expect FAIL pins-top-lookup "pins cbt .*lk_" $measure pins --level cbt --db "$work/top_pin.odb"
corrupt top-stray $cases/measure_pin_stray.py "$top" "$work/top_stray.odb" &&
  expect FAIL pins-top-stray "pins cbt .*match no rule" $measure pins --level cbt --db "$work/top_stray.odb"
corrupt top-turned $cases/measure_way_turned.py "$top" "$work/top_turned.odb" u_way0 &&
  expect FAIL pins-top-turned "pins u_way0" $measure pins --level cbt --db "$work/top_turned.odb"
expect FAIL pins-eco-on-base "pins cbt_eco .*pt_out_" $measure pins --level cbt_eco --db "$top"

# SLVT
corrupt swapped $cases/measure_slvt_swapped.py "$way" "$work/way_slvt.odb" &&
  expect FAIL slvt-swapped "slvt overall" $measure slvt --db "$work/way_slvt.odb" --db "$lrn" --db "$top"

echo "measure cases: $right as required, $wrong wrong"
[ "$wrong" -eq 0 ]
