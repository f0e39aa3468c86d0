#!/usr/bin/env bash
# Failing cases of the scan shift simulation
set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/checks/scan_shift}
stage=${STAGE:-final}
chains=build/rtu_queue/scan_chains.txt
mkdir -p "$out"

# Take the queue's netlist from NETLIST, its 6_final.v, or with STAGE=place its 3_place.odb
netlist=${NETLIST:-}
if [ -z "$netlist" ]; then
  if [ "$stage" = place ]; then
    netlist=$out/rtu_queue_place.v
    echo "== writing $netlist from the queue's 3_place.odb"
    echo "read_db build/rtu_queue/results/asap7/rtu_queue/base/3_place.odb; write_verilog $netlist" \
      | openroad -no_init -no_splash -exit -threads 1 > "$out/write_netlist.log" 2>&1
  else
    netlist=build/rtu_queue/results/asap7/rtu_queue/base/6_final.v
  fi
fi
if [ ! -f "$netlist" ] || [ ! -f "$chains" ]; then
  echo "FAIL: $netlist or $chains is missing"
  exit 1
fi
python3 tests/checks/scan_shift_bad.py "$netlist" "$chains" "$out" || exit 1

# Run one bad netlist, which must fail with the given text
passed=0
failed=0
expect_failure() {
  local name=$1
  local expected=$2
  local log=$out/$name.log
  echo "== $name"
  if python3 scripts/scan_shift/scan_shift.py rtu_queue --netlist "rtu_queue=$out/$name.v" \
      --work "$out/work_$name" > "$log" 2>&1; then
    echo "FAIL $name: the simulation passed (log $log)"
    failed=$((failed + 1))
  elif ! grep -q -- "$expected" "$log"; then
    echo "FAIL $name: the simulation failed without '$expected' (log $log)"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m 1 -- "$expected" "$log")"
    passed=$((passed + 1))
  fi
}

expect_failure se_low "FAIL rtu_queue: chain 2: [0-9]* of [0-9]* bits wrong"
expect_failure swapped "FAIL rtu_queue: chain 1 differs from"
echo "scan_shift cases: $passed as expected, $failed not"
[ $failed -eq 0 ]
