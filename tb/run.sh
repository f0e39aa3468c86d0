#!/usr/bin/env bash
# Build the Bowsaw-RTU testbench once and run every entry
set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/tb}
JOBS=${JOBS:-4}

# Runs, one plusargs entry each (the same list as the bench entry in design.json)
RUNS=(
  "+test=workload +scene=workload +rays=1536"
  "+test=stalls +scene=workload +rays=500 +seed=2"
  "+test=resets +scene=workload +rays=400 +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
  "+test=axi_error +scene=axi_error +seed=4"
  "+test=bist +scene=small +seed=5"
  "+test=equal_t +scene=equal_t +seed=6 +boxes=1536"
  "+test=deep +scene=deep +seed=7"
  "+test=shortstack +scene=shortstack +seed=21 +links=1024"
  "+test=one_entry +scene=one_entry +seed=9"
  "+test=hitstorm +scene=workload +rays=1200 +seed=10"
  "+test=all512 +scene=workload +rays=700 +seed=11"
  "+test=invalid +scene=invalid +seed=12 +launches=6000"
)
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
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$JOBS")

# Swap the node-buffer model for its faulty copy in the BIST fault bench
fault_design=()
for file in "${design[@]}"; do
  if [ "$file" = sram/fakeram7_64x256.sv ]; then
    fault_design+=(sram/faulty/fakeram7_64x256.sv)
  else
    fault_design+=("$file")
  fi
done

# Build both benches
mkdir -p "$BUILD_DIR/logs"
echo "building rtu_tb in $BUILD_DIR/rtu_tb"
if ! verilator "${flags[@]}" --top-module rtu_tb -Mdir "$BUILD_DIR/rtu_tb" -o rtu_tb \
    "${design[@]}" "${bench[@]}" tb/rtu_tb.sv > "$BUILD_DIR/logs/build_rtu_tb.log" 2>&1; then
  grep -E '%Error' "$BUILD_DIR/logs/build_rtu_tb.log" | head -20
  echo "FAIL: rtu_tb does not build (log $BUILD_DIR/logs/build_rtu_tb.log)"
  exit 1
fi
echo "building bist_fault_tb in $BUILD_DIR/bist_fault_tb"
if ! verilator "${flags[@]}" --top-module bist_fault_tb -Mdir "$BUILD_DIR/bist_fault_tb" -o bist_fault_tb \
    "${fault_design[@]}" tb/rtu_tb_pkg.sv tb/rtu_tb_csr.sv tb/bist_fault_tb.sv \
    > "$BUILD_DIR/logs/build_bist_fault_tb.log" 2>&1; then
  grep -E '%Error' "$BUILD_DIR/logs/build_bist_fault_tb.log" | head -20
  echo "FAIL: bist_fault_tb does not build (log $BUILD_DIR/logs/build_bist_fault_tb.log)"
  exit 1
fi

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
echo "run bist_fault_tb"
run_one "$BUILD_DIR/bist_fault_tb/bist_fault_tb" bist_fault $EXTRA_ARGS "$PERIOD"

total_end=$(date +%s.%N)
printf 'total run time %.1f s, %d failing\n' "$(echo "$total_end - $total_start" | bc)" "$failures"
if [ $failures -ne 0 ]; then
  exit 1
fi
