#!/bin/sh
# Queue partition testbench: build with Verilator and run one or more seeds
set -u
cd "$(dirname "$0")/../.."
out=build/queue
mkdir -p "$out"
rtl="rtl/rtu_pkg.sv rtl/rtu_queue.sv rtl/rtu_queue_input.sv rtl/rtu_queue_output.sv rtl/rtu_queue_append.sv rtl/rtu_queue_count.sv rtl/rtu_queue_pick.sv rtl/rtu_queue_grant.sv rtl/rtu_queue_pop.sv rtl/rtu_sram_256x32.sv rtl/rtu_regfile_128x64.sv rtl/rtu_mbist.sv"
models="sram/fakeram7_256x32.sv sram/fakeregfile_128x64.sv"
bench="tests/queue/rtu_queue_check.sv tests/queue/queue_tb.sv"
seeds=${*:-1 2 3}

echo "== building with Verilator"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --assert --top-module queue_tb -Mdir "$out/obj" \
    $rtl $models $bench > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

status=0
for seed in $seeds; do
  echo "== seed $seed"
  "$out/obj/Vqueue_tb" +seed=$seed > "$out/seed$seed.log" 2>&1
  grep -E "^(queue_tb|fullest|single|collision|random|reset|bist|after|check|BENCH|ERROR|%Error)" "$out/seed$seed.log" | head -80
  if ! grep -q "^BENCH PASS" "$out/seed$seed.log" || grep -q "%Error" "$out/seed$seed.log"; then
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "queue bench: PASS"
else
  echo "queue bench: FAIL"
fi
exit $status
