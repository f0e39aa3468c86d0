#!/usr/bin/env bash
# Failing cases of the project's own layout checks
set -u
cd "$(dirname "$0")/../.."

# The lane is the level that CI places; LEVEL and the paths can name another.
level=${LEVEL:-rtu_lane}
out=${OUT:-build/checks}
dump=${DUMP:-$out/${level}_place.json}
placed=${PLACED:-build/$level/results/asap7/$level/base/3_place.odb}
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

# The clean dump must pass, or a failing case below shows nothing
echo "== check_floorplan: the clean dump"
if ! python3 scripts/check_floorplan.py "$level" --dump "$dump" > "$out/floorplan_clean.log" 2>&1; then
  tail -n 1 "$out/floorplan_clean.log"
  echo "FAIL: the clean dump $dump does not pass, so the failing cases prove nothing"
  exit 1
fi

# floorplan check, one fault a case
for fault in rotated_macro:"FAIL macros" long_chain:"above 800" mixed_clock:"mixes clocks" \
    first_stage_on_chain:"synchronizer first stages" wrong_pin_side:"FAIL pins" high_pin_layer:"above M" \
    cell_in_keepout:"FAIL keep-outs" crowded_core:"FAIL utilization" macro_faces_macro:"with its pins" \
    supply_above_m6:"FAIL supplies"; do
  name=${fault%%:*}
  expected=${fault#*:}
  echo "== check_floorplan: $name"
  python3 tests/checks/mutate_dump.py "$name" "$dump" "$out/$name.json"
  expect_failure "floorplan_$name" "$expected" python3 scripts/check_floorplan.py "$level" --dump "$out/$name.json"
done

# Run check_placed in the background, keeping its log and status
check_placed() {
  local name=$1
  local odb=$2
  local sdc=$3
  ( PLACED_ODB="$odb" PLACED_SDC="$sdc" openroad -no_init -no_splash -exit scripts/check_placed.tcl \
      > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status" ) &
}

# Judge a finished check_placed case that must fail with the expected text
judge_placed() {
  local name=$1
  local expected=$2
  if [ "$(cat "$out/$name.status")" = 0 ]; then
    echo "FAIL $name: the check passed (log $out/$name.log)"
    failed=$((failed + 1))
  elif ! grep -q -- "$expected" "$out/$name.log"; then
    echo "FAIL $name: the check failed without '$expected' (log $out/$name.log)"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m 1 -- "$expected" "$out/$name.log")"
    passed=$((passed + 1))
  fi
}

# placed-design check: the clean database, unmatched and missing constraints, a broken database
echo "== check_placed: the clean database, two faulty SDC files and a broken database"
BROKEN_SOURCE="$placed" BROKEN_TARGET="$out/broken_place.odb" \
  openroad -no_init -no_splash -exit tests/checks/break_placed.tcl > "$out/break_placed.log" 2>&1
check_placed placed_clean "$placed" "constraints/$level/func.sdc"
check_placed placed_unmatched "$placed" "tests/cases/check_placed/${level}_unmatched.sdc"
check_placed placed_unconstrained "$placed" "tests/cases/check_placed/${level}_unconstrained.sdc"
check_placed placed_broken "$out/broken_place.odb" "constraints/$level/func.sdc"
wait

# The clean database must pass, or the failing cases show nothing
if [ "$(cat "$out/placed_clean.status")" != 0 ]; then
  grep '^FAIL' "$out/placed_clean.log" | head -5
  echo "FAIL: the clean database $placed does not pass, so the failing cases prove nothing"
  exit 1
fi
judge_placed placed_unmatched "matches nothing"
judge_placed placed_unconstrained "unconstrained endpoints"
for expected in "overlap" "not fixed" "not on a POWER net"; do
  judge_placed placed_broken "$expected"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
