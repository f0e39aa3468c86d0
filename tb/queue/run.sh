#!/usr/bin/env bash
# Build the queue partition testbench and run every entry
set -u
cd "$(dirname "$0")/../.."

BUILD_DIR=${BUILD_DIR:-build/tb/queue}
JOBS=${JOBS:-2}
RUNS=(
  "+test=queue +seed=1"
  "+test=queue +seed=2"
  "+test=workload +seed=3"
)

# Take the partition's sources and macro models from its design file
mapfile -t design < <(python3 -c '
import json
design = json.load(open("designs/rtu_queue.json"))
print("\n".join(design["files"] + [macro["model"] for macro in design["macros"]]))')

mkdir -p "$BUILD_DIR/logs"
echo "building rtu_queue_tb in $BUILD_DIR"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" \
    --top-module rtu_queue_tb -Mdir "$BUILD_DIR/obj" "${design[@]}" tb/queue/rtu_queue_tb.sv \
    > "$BUILD_DIR/logs/build.log" 2>&1; then
  grep -E '%Error' "$BUILD_DIR/logs/build.log" | head -20
  echo "FAIL: rtu_queue_tb does not build (log $BUILD_DIR/logs/build.log)"
  exit 1
fi

# Run each entry and judge it by its last line, leaving out the simulator's own report
status=0
for args in "${RUNS[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$BUILD_DIR/logs/$name.log"
  # shellcheck disable=SC2086
  "$BUILD_DIR/obj/Vrtu_queue_tb" $args +period_ns=1.0667 > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  echo "$verdict $name ($log)"
  grep -E '^(ERROR|workload:|storm: all|bist: done)' "$log" | head -8
done
exit $status
