#!/usr/bin/env bash
# Failing cases of the flat timing script
set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/checks/flat_timing}
views=$out/views
mkdir -p "$views"
passed=0
failed=0

# Run the script with the given settings, which must fail with the given text
expect_failure() {
  local name=$1
  local expected=$2
  shift 2
  local log=$out/$name.log
  echo "== $name"
  if env "$@" sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1; then
    echo "FAIL $name: the script passed (log $log)"
    failed=$((failed + 1))
    return
  fi
  for text in $expected; do
    if ! grep -q -- "$text" "$log" "$out/$name"/*.log 2>/dev/null; then
      echo "FAIL $name: the script failed without '$text' (log $log)"
      failed=$((failed + 1))
      return
    fi
  done
  echo "PASS $name: $(grep -h -m 1 -- "${expected%% *}" "$log" "$out/$name"/*.log 2>/dev/null | head -n 1)"
  passed=$((passed + 1))
}

# Write the placed views once
for level in rtu_lane rtu_queue rtu_top; do
  if [ ! -f "$views/$level.spef" ]; then
    echo "== writing the placed views of $level"
    if ! LEVEL=$level OUT=$views openroad -no_init -no_splash -exit -threads 1 tests/checks/flat_timing_views.tcl \
        > "$out/views_$level.log" 2>&1; then
      echo "FAIL: the placed views of $level were not written (log $out/views_$level.log)"
      exit 1
    fi
  fi
done

# Take one loaded net out of the lane's SPEF
net=$(awk '/^\*D_NET/ && $3 > 0.001 {print $2; exit}' "$views/rtu_lane.spef")
awk -v net="$net" '/^\*D_NET/ {skip = ($2 == net)} !skip {print} /^\*END/ {skip = 0}' "$views/rtu_lane.spef" \
  > "$views/rtu_lane_cut.spef"
echo "== net $net taken out of the lane's SPEF"

# Time a missing SPEF, and the placed levels without that net in func at the slow corner, where
# the placed top also misses setup
placed=(FLAT_NETLIST_rtu_top=$views/rtu_top.v FLAT_NETLIST_rtu_lane=$views/rtu_lane.v FLAT_NETLIST_rtu_queue=$views/rtu_queue.v
  FLAT_SPEF_rtu_top=$views/rtu_top.spef FLAT_SPEF_rtu_queue=$views/rtu_queue.spef FLAT_IDEAL_CLOCKS=1)
expect_failure missing_spef "FAIL.rtu_lane:.*is.missing" "${placed[@]}" FLAT_SPEF_rtu_lane=$views/none.spef \
  FLAT_LOG_DIR=$out/missing_spef
expect_failure placed_func "has.no.parasitics func.*slow.*FAIL" "${placed[@]}" FLAT_SPEF_rtu_lane=$views/rtu_lane_cut.spef \
  FLAT_MODES=func FLAT_CORNERS=slow FLAT_LOG_DIR=$out/placed_func
echo "flat_timing cases: $passed as expected, $failed not"
[ $failed -eq 0 ]
