#!/bin/sh
# SRAM wrapper and BIST unit bench: good models, then the faulty fakeram7_64x256
set -u
cd "$(dirname "$0")/../.."
out=build/sram
mkdir -p "$out"
rtl="rtl/rtu_mbist.sv rtl/rtu_sram_256x256.sv rtl/rtu_sram_256x128.sv rtl/rtu_sram_256x32.sv rtl/rtu_sram_64x256.sv rtl/rtu_regfile_128x64.sv rtl/rtu_regfile_64x64.sv"
good="sram/fakeram7_256x256.sv sram/fakeram_256x128.sv sram/fakeram7_256x32.sv sram/fakeram7_64x256.sv sram/fakeregfile_128x64.sv sram/fakeregfile_64x64.sv"
faulty="sram/fakeram7_256x256.sv sram/fakeram_256x128.sv sram/fakeram7_256x32.sv sram/faulty/fakeram7_64x256.sv sram/fakeregfile_128x64.sv sram/fakeregfile_64x64.sv"
status=0

# Build one variant with Verilator, with every variable random at start
build() {
  name=$1
  shift
  echo "== $name: building with Verilator"
  rm -rf "$out/$name"
  if ! verilator --binary --timing -j 4 -Wno-fatal --x-assign unique --x-initial unique \
      --top-module sram_tb -Mdir "$out/$name" $rtl "$@" tests/sram/sram_tb.sv > "$out/$name.build.log" 2>&1; then
    echo "$name: build failed, see $out/$name.build.log"
    status=1
  fi
}

# Run one variant from the given seed and keep its log
run() {
  name=$1
  seed=$2
  shift 2
  echo "== $name: running, seed $seed"
  "$out/$name/Vsram_tb" +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$out/$name-$seed.log" 2>&1
  cat "$out/$name-$seed.log"
}

# Run the good models from three random starts, which must all pass
build good $good
for seed in 1 2 3; do
  run good $seed
  if grep -q "^BENCH PASS" "$out/good-$seed.log"; then
    echo "good models, seed $seed: PASS"
  else
    echo "good models, seed $seed: FAIL"
    status=1
  fi
done

# Run the same models under Icarus
echo "== icarus: building and running"
if iverilog -g2012 -s sram_tb -o "$out/icarus.vvp" $rtl $good tests/sram/sram_tb.sv > "$out/icarus.build.log" 2>&1 \
    && vvp -n "$out/icarus.vvp" > "$out/icarus.log" 2>&1 \
    && grep -q "^BENCH PASS" "$out/icarus.log"; then
  echo "icarus, good models: PASS"
else
  echo "icarus, good models: FAIL, see $out/icarus.log"
  status=1
fi

# Run the faulty model, where both clean runs must flag the two 64x256 macros and nothing else may fail
build faulty $faulty
run faulty 1 +fault=fakeram7_64x256
flagged=$(grep -e '^ERROR' -e '^BENCH' "$out/faulty-1.log" | tr '\n' '|')
expected="ERROR clean run: 64x256 bist_fail is 1, expected 0|ERROR clean run: lane 64x256 bist_fail is 1, expected 0|"
expected="${expected}ERROR second clean run: 64x256 bist_fail is 1, expected 0|ERROR second clean run: lane 64x256 bist_fail is 1, expected 0|"
expected="${expected}BENCH FAIL: 4 errors|"
if [ "$flagged" = "$expected" ]; then
  echo "faulty model: bench failed as it must, on the fail bits of 64x256 and lane 64x256 alone: PASS"
else
  echo "faulty model: expected the bench to fail on the 64x256 fail bits alone, saw '$flagged': FAIL"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
