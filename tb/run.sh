#!/usr/bin/env bash
# Build the Bowsaw-RTU testbench once and run every entry
set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/tb}
JOBS=${JOBS:-4}

# Runs, one plusargs entry each, from the bench entry of design.json
mapfile -t RUNS < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
PERIOD="+period_ns=1.0667"
EXTRA_ARGS=${EXTRA_ARGS:-}

# Design sources: the files and macro models of design.json when present, else the RTL and SRAM models
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a design <<< "$RTL_FILES"
elif [ -f design.json ]; then
  mapfile -t design < <(python3 -c '
import json
design = json.load(open("design.json"))
models = [macro["model"] for macro in design.get("macros", []) if macro.get("model")]
print("\n".join(design["files"] + models))')
else
  design=(rtl/rtu_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/rtu_pkg.sv$') $(ls sram/*.sv))
fi
bench=(tb/rtu_tb_pkg.sv tb/rtu_tb_shader.sv tb/rtu_tb_triangle.sv tb/rtu_tb_axi_slave.sv tb/rtu_tb_csr.sv)
flags=(--binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$JOBS")

# Swap every macro model for its faulty copy in the BIST fault bench
fault_design=()
for file in "${design[@]}"; do
  if [ -f "sram/faulty/$(basename "$file")" ] && [ "$(dirname "$file")" = sram ]; then
    fault_design+=("sram/faulty/$(basename "$file")")
  else
    fault_design+=("$file")
  fi
done
FAULTS=(none fakeram7_64x256 fakeregfile_64x64 fakeram7_256x32 fakeregfile_128x64 fakeram7_256x256 fakeram_256x128)

# Build one bench
build() {
  local top=$1
  shift
  echo "building $top in $BUILD_DIR/$top"
  if ! verilator "${flags[@]}" --top-module "$top" -Mdir "$BUILD_DIR/$top" -o "$top" "$@" \
      > "$BUILD_DIR/logs/build_$top.log" 2>&1; then
    grep -E '%Error' "$BUILD_DIR/logs/build_$top.log" | head -20
    echo "FAIL: $top does not build (log $BUILD_DIR/logs/build_$top.log)"
    exit 1
  fi
}

# Build the bench, the bench with probes inside the design, and the BIST fault bench
mkdir -p "$BUILD_DIR/logs"
build rtu_tb "${design[@]}" "${bench[@]}" tb/rtu_tb.sv
build rtu_tb_probed "${design[@]}" "${bench[@]}" tb/rtu_tb.sv tb/rtu_tb_probe.sv
build bist_fault_tb "${fault_design[@]}" tb/rtu_tb_pkg.sv tb/rtu_tb_csr.sv tb/bist_fault_tb.sv

# Run one entry and judge it as sign-off does: last line BENCH PASS, no BENCH FAIL
failures=0
total_start=$(date +%s.%N)
run_one() {
  local binary=$1
  local name=$2
  shift 2
  local log="$BUILD_DIR/logs/$name.log"
  local start end status verdict last
  start=$(date +%s.%N)
  "$binary" "$@" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  # Verilator's own closing lines start with "- " and are not the bench's
  verdict=FAIL
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  fi
  printf '%-5s %6.1f s  %s %s\n' "$verdict" "$(echo "$end - $start" | bc)" "$name" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $verdict = FAIL ]; then
    grep -m 3 'BENCH FAIL\|%Error\|Assertion' "$log" | sed 's/^/      /'
    failures=$((failures + 1))
  fi
}

index=0
for entry in "${RUNS[@]}"; do
  index=$((index + 1))
  name=$(echo "$entry" | sed 's/+verilator+[^ ]*//g; s/^+//; s/ *+/,/g; s/ //g')
  echo "run $index/${#RUNS[@]}: $entry"
  read -r -a args <<< "$entry $EXTRA_ARGS $PERIOD"
  run_one "$BUILD_DIR/rtu_tb/rtu_tb" "$name" "${args[@]}"
done

# The workload again with the probes: the queue condition, the bench's own activity counts and the
# idle causes
workload=""
for entry in "${RUNS[@]}"; do
  case "$entry" in "+test=workload "*) workload=${workload:-$entry} ;; esac
done
echo "run workload with probes: $workload"
read -r -a args <<< "$workload $EXTRA_ARGS $PERIOD"
run_one "$BUILD_DIR/rtu_tb_probed/rtu_tb_probed" probed_workload "${args[@]}"
grep -h '^\(sustained window\|activity snapshots\|idle unit-cycles\|replayed attempts\|grants\|queue window\)' \
  "$BUILD_DIR/logs/probed_workload.log" | sed 's/^/      /'

# One March C- run with each faulty macro type, and one with none
for fault in "${FAULTS[@]}"; do
  echo "run bist_fault_tb +fault=$fault"
  run_one "$BUILD_DIR/bist_fault_tb/bist_fault_tb" "bist_fault_$fault" "+fault=$fault" $EXTRA_ARGS "$PERIOD"
done

total_end=$(date +%s.%N)
printf 'total run time %.1f s, %d failing\n' "$(echo "$total_end - $total_start" | bc)" "$failures"
if [ $failures -ne 0 ]; then
  exit 1
fi
