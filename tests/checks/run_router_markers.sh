#!/usr/bin/env bash
# Clean and failing inputs of the router marker check (flow/scripts/router_markers.tcl)
#
# The routed database and its router report come from an ECO round whose detailed route was retried,
# by default the lane's (make eco-rtu_lane); ODB and REPORT can name another.
set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/checks/router_markers}
odb=${ODB:-build/rtu_lane/results/asap7/rtu_lane/eco/6_final.odb}
report=${REPORT:-build/rtu_lane/reports/asap7/rtu_lane/eco/6_eco_drc.rpt}
mkdir -p "$out"
for input in "$odb" "$report"; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input is missing; run make eco-rtu_lane first"
    exit 1
  fi
done
if ! grep -q "violation type:" "$report"; then
  echo "FAIL: $report lists no marker, so the failing case has nothing to draw into"
  exit 1
fi

passed=0
failed=0
run_case() {
  local name=$1
  local expect=$2
  local expected=$3
  local case_report=$4
  local log=$out/$name.log
  echo "== router markers: $name"
  MARKERS_ODB=$odb MARKERS_REPORT=$case_report MARKERS_CASE=$name MARKERS_OUT=$out/$name \
    openroad -no_init -no_splash -exit -threads 2 tests/checks/router_markers_case.tcl > "$log" 2>&1
  local status=$?
  if [ "$expect" = pass ] && [ $status -ne 0 ]; then
    echo "FAIL $name: the check failed (log $log)"
    failed=$((failed + 1))
  elif [ "$expect" = fail ] && [ $status -eq 0 ]; then
    echo "FAIL $name: the check passed (log $log)"
    failed=$((failed + 1))
  elif ! grep -q -- "$expected" "$log"; then
    echo "FAIL $name: no '$expected' in $log"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m 1 -- "$expected" "$log")"
    passed=$((passed + 1))
  fi
}

# the database as routed: the check is expected to pass, and names what it checked
run_case clean pass "router markers: .* in the router's report" "$report"
# a short drawn into the first marker's area
run_case short fail "FAIL router markers" "$report"
# a report that is not there
run_case missing fail "is missing" "$out/no_such_report.rpt"

echo "router marker cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
