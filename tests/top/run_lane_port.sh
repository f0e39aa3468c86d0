#!/bin/sh
# Lane port bench under Verilator
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/lane_port}
mkdir -p "$out"

echo "== building with Verilator"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lane_port_tb \
    -Mdir "$out/obj" rtl/rtu_pkg.sv rtl/rtu_top_lane_port.sv tests/top/lane_port_tb.sv > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

echo "== running"
"$out/obj/Vlane_port_tb" > "$out/run.log" 2>&1
cat "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log"
