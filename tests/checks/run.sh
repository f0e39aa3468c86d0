#!/usr/bin/env bash
# Failing cases of the project's own layout checks
set -u
cd "$(dirname "$0")/../.."

out=build/checks
dump=$out/rtu_lane_place.json
placed=build/rtu_lane/results/asap7/rtu_lane/base/3_place.odb
passed=0
failed=0

# Run one case that must fail and print the expected text
expect_failure() {
  local name=$1
  local expected=$2
  shift 2
  local log=$out/$name.log
  if "$@" > "$log" 2>&1; then
    echo "FAIL $name: the check passed (log $log)"
    failed=$((failed + 1))
  elif ! grep -q -- "$expected" "$log"; then
    echo "FAIL $name: the check failed without '$expected' (log $log)"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m 1 -- "$expected" "$log")"
    passed=$((passed + 1))
  fi
}

mkdir -p "$out"
for input in "$dump" "$placed"; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input is missing; run make ci-floorplan, which places the lane first"
    exit 1
  fi
done

# floorplan check, one fault a case
for fault in rotated_macro:"FAIL macros" long_chain:"above 800" mixed_clock:"mixes clocks" \
    first_stage_on_chain:"synchronizer first stages" wrong_pin_side:"FAIL pins" high_pin_layer:"above M6" \
    cell_in_keepout:"FAIL keep-outs" crowded_core:"FAIL utilization" macro_faces_macro:"with its pins" \
    supply_above_m6:"FAIL supplies"; do
  name=${fault%%:*}
  expected=${fault#*:}
  echo "== check_floorplan: $name"
  python3 tests/checks/mutate_dump.py "$name" "$dump" "$out/$name.json"
  expect_failure "floorplan_$name" "$expected" python3 scripts/check_floorplan.py rtu_lane --dump "$out/$name.json"
done

# placed-design check: unmatched and missing constraints, then a broken database
for case in unmatched:"matches nothing" unconstrained:"unconstrained"; do
  name=${case%%:*}
  expected=${case#*:}
  echo "== check_placed: $name.sdc"
  expect_failure "placed_$name" "$expected" env PLACED_ODB="$placed" PLACED_SDC="tests/cases/check_placed/$name.sdc" \
    openroad -no_init -no_splash -exit scripts/check_placed.tcl
done

echo "== check_placed: overlapping macros and a cell without supplies"
BROKEN_SOURCE="$placed" BROKEN_TARGET="$out/broken_place.odb" \
  openroad -no_init -no_splash -exit tests/checks/break_placed.tcl > "$out/break_placed.log" 2>&1
expect_failure placed_broken "overlap" env PLACED_ODB="$out/broken_place.odb" \
  PLACED_SDC=constraints/rtu_lane/func.sdc openroad -no_init -no_splash -exit scripts/check_placed.tcl
for expected in "manufacturing grid" "not on a POWER net"; do
  if grep -q -- "$expected" "$out/placed_broken.log"; then
    echo "PASS placed_broken: $(grep -m 1 -- "$expected" "$out/placed_broken.log")"
    passed=$((passed + 1))
  else
    echo "FAIL placed_broken: no '$expected' in $out/placed_broken.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
