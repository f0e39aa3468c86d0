#!/bin/sh
# Top-level smoke bench: one ray, one invalid launch and a BIST run, under Verilator
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/top_smoke}
mkdir -p "$out"
rtl="rtl/rtu_pkg.sv $(ls rtl/*.sv | grep -v rtu_pkg.sv)"
models="sram/fakeram7_256x256.sv sram/fakeram_256x128.sv sram/fakeram7_256x32.sv sram/fakeram7_64x256.sv sram/fakeregfile_128x64.sv sram/fakeregfile_64x64.sv"

echo "== building with Verilator"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module top_smoke_tb \
    -Mdir "$out/obj" $rtl $models tests/top/top_smoke_tb.sv > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

echo "== running"
"$out/obj/Vtop_smoke_tb" > "$out/run.log" 2>&1
cat "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log"
