#!/usr/bin/env bash
# Failing cases of check_targets.py, from dumps of the placed levels
set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/checks/targets}
dumps=${DUMPS:-$out/dumps}
passed=0
failed=0

# Run one case and compare its verdict and text
expect() {
  local verdict=$1
  local name=$2
  local expected=$3
  shift 3
  local log=$out/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$verdict" = pass ] && [ $status -eq 0 ] && grep -q -- "$expected" "$log"; then
    echo "PASS $name: $(grep -m 1 -- "$expected" "$log")"
    passed=$((passed + 1))
  elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q -- "$expected" "$log"; then
    echo "PASS $name: $(grep -m 1 -- "$expected" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected the check to $verdict with '$expected' (exit $status, log $log)"
    failed=$((failed + 1))
  fi
}

# Dump the placed levels unless dumps are given
mkdir -p "$out" "$dumps"
for level in rtu_lane rtu_queue rtu_top; do
  if [ ! -f "$dumps/$level.json" ]; then
    echo "== dumping $level's placed database"
    odb=build/$level/results/asap7/$level/base/3_place.odb
    if ! openroad -python -no_splash -exit scripts/check_targets.py --dump-level "$odb" "$dumps/$level.json" \
        > "$out/dump_$level.log" 2>&1; then
      echo "FAIL: the dump of $odb failed (log $out/dump_$level.log)"
      exit 1
    fi
  fi
done
python3 tests/checks/targets_cases.py "$dumps" "$out/cases" || exit 1

# Run a set of dumps through the database checks
dump_args() {
  echo "--dump rtu_lane=$1/rtu_lane.json --dump rtu_queue=$1/rtu_queue.json --dump rtu_top=$1/rtu_top.json"
}
targets="python3 scripts/check_targets.py --work $out/work"
cases=$out/cases

echo "== clean inputs"
expect pass placed "check_targets: PASS" $targets --stage place --only abcf $(dump_args "$dumps")
expect pass routed "check_targets: PASS" $targets --only abcfg $(dump_args "$cases/routed")
expect pass ir_clean "PASS d IR VDD" $targets --only d --ir rtu_top=$cases/ir_clean/rtu_top.json \
  --ir rtu_lane=$cases/ir_clean/rtu_lane.json --ir rtu_queue=$cases/ir_clean/rtu_queue.json
expect pass requeue_clean "PASS e requeue loop: table write in cycle 5" $targets --only e --requeue-log "$cases/requeue_clean.log"

echo "== bad inputs"
expect fail utilization "FAIL a utilization rtu_lane" $targets --only a $(dump_args "$cases/utilization")
expect fail channel "FAIL b channel u_lane0 to u_lane1: 11.05 um" $targets --only b $(dump_args "$cases/channel")
expect fail slvt "FAIL c SLVT rtu_queue" $targets --only c $(dump_args "$cases/slvt")
expect fail chain_length "FAIL f chains rtu_lane: 12 own chains of at most 801 flops" $targets --only f $(dump_args "$cases/chain_length")
expect fail chain_crossing "FAIL f chains rtu_top: .*enters u_lane0" $targets --only f $(dump_args "$cases/chain_crossing")
expect fail layer_over_partition "FAIL g layers rtu_top: .*3.5 um on M5" $targets --only g $(dump_args "$cases/layer_over_partition")
expect fail layer_supply "FAIL g layers rtu_queue" $targets --only g $(dump_args "$cases/layer_supply")
expect fail layer_placed "FAIL g layers rtu_lane: no signal wires" $targets --stage place --only g $(dump_args "$dumps")
expect fail ir_sum "FAIL d IR VDD: 3.050%" $targets --only d --ir rtu_top=$cases/ir_sum/rtu_top.json \
  --ir rtu_lane=$cases/ir_sum/rtu_lane.json --ir rtu_queue=$cases/ir_sum/rtu_queue.json
expect fail ir_missing "FAIL d IR split: cannot read the drops" $targets --only d --ir rtu_top=$cases/ir_missing/rtu_top.json \
  --ir rtu_lane=$cases/ir_missing/rtu_lane.json --ir rtu_queue=$cases/ir_missing/rtu_queue.json
expect fail ir_absent "FAIL d IR split: cannot read the drops" $targets --only d --ir rtu_top=$out/none.json
expect fail requeue_slow "FAIL e requeue loop: table write in cycle 8" $targets --only e --requeue-log "$cases/requeue_slow.log"
expect fail requeue_unparsed "FAIL e requeue loop: unparsed line" $targets --only e --requeue-log "$cases/requeue_unparsed.log"
expect fail database_missing "FAIL database rtu_lane" $targets --only a --odb rtu_lane=$out/none.odb \
  --dump rtu_queue=$dumps/rtu_queue.json --dump rtu_top=$dumps/rtu_top.json

echo "check_targets cases: $passed as expected, $failed not"
[ $failed -eq 0 ]
