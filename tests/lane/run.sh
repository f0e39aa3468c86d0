#!/bin/sh
# Lane unit and smoke benches
set -u
cd "$(dirname "$0")/../.."
out=build/lane
mkdir -p "$out"
lane_rtl="rtl/rtu_lane.sv rtl/rtu_lane_batch.sv rtl/rtu_lane_bound.sv rtl/rtu_lane_loader.sv rtl/rtu_lane_output.sv rtl/rtu_lane_retire.sv rtl/rtu_lane_slots.sv rtl/rtu_box_unit.sv rtl/rtu_sram_64x256.sv rtl/rtu_regfile_64x64.sv rtl/rtu_mbist.sv"
models="sram/fakeram7_64x256.sv sram/fakeregfile_64x64.sv"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --x-assign unique --x-initial unique"
status=0

# Report one bench log as PASS or FAIL
judge() {
  name=$1
  log=$2
  if grep -q "^BENCH PASS" "$log"; then
    rate=$(grep -o '[0-9]* ray-node steps per 1000 cycles' "$log" | head -1)
    echo "$name: PASS${rate:+, $rate}"
  else
    echo "$name: FAIL, see $log"
    status=1
  fi
}

echo "== box unit"
python3 tests/lane/box_vectors.py --out "$out/box" --count 20000 --seed 1 || status=1
if verilator $flags --top-module box_unit_tb -Mdir "$out/box_obj" rtl/rtu_pkg.sv rtl/rtu_lane_bound.sv \
    rtl/rtu_box_unit.sv tests/lane/box_unit_tb.sv > "$out/box_build.log" 2>&1; then
  "$out/box_obj/Vbox_unit_tb" +vectors="$out/box" > "$out/box.log" 2>&1
  grep "steps and" "$out/box.log"
  judge "box unit" "$out/box.log"
else
  echo "box unit: build failed, see $out/box_build.log"
  status=1
fi

echo "== lane scenes"
python3 tests/lane/lane_scene.py --hand --out "$out/hand"
while read -r seed options; do
  python3 tests/lane/lane_scene.py --out "$out/scene$seed" --seed "$seed" $options | sed "s/^/scene $seed: /"
done <<SCENES
1 --inner 0.55
2 --inner 0.8 --rays 64 --jobs 8
3 --inner 0.95 --rays 64 --jobs 7
4 --inner 0.7 --rays 60 --jobs 8 --errors 2
5 --inner 0.9 --rays 64 --jobs 7
7 --inner 0.75 --rays 64 --jobs 10 --spines 0.5
8 --inner 0.85 --rays 64 --jobs 10 --spines 0.5
9 --inner 0.4 --rays 64 --jobs 10 --spines 0.3
10 --inner 0.3 --rays 50 --jobs 10 --spines 0.6
SCENES

echo "== lane smoke bench on Verilator, two-state from a random start"
if ! verilator $flags --top-module lane_smoke_tb -Mdir "$out/smoke_obj" rtl/rtu_pkg.sv $lane_rtl $models \
    tests/lane/lane_smoke_tb.sv > "$out/smoke_build.log" 2>&1; then
  echo "lane smoke: build failed, see $out/smoke_build.log"
  exit 1
fi
run_smoke() {
  name=$1
  shift
  "$out/smoke_obj/Vlane_smoke_tb" "$@" +verilator+seed+7 +verilator+rand+reset+2 > "$out/$name.log" 2>&1
  judge "$name" "$out/$name.log"
}
run_smoke hand_bist +scene="$out/hand" +bist
for seed in 1 2 3 4 5 7 8 9 10; do
  for ready in 100 70 25; do
    run_smoke "scene${seed}_ready$ready" +scene="$out/scene$seed" +ready=$ready
  done
done
run_smoke scene8_reset_in_burst +scene="$out/scene8" +reset_at=30
run_smoke scene4_reset +scene="$out/scene4" +reset_at=300 +ready=50
run_smoke scene8_bist_reset +scene="$out/scene8" +bist +reset_at=700
run_smoke scene10_reset +scene="$out/scene10" +reset_at=1500

echo "== lane BIST against a faulty 64x256 model"
if verilator $flags --top-module lane_smoke_tb -Mdir "$out/faulty_obj" rtl/rtu_pkg.sv $lane_rtl \
    sram/faulty/fakeram7_64x256.sv sram/fakeregfile_64x64.sv tests/lane/lane_smoke_tb.sv > "$out/faulty_build.log" 2>&1; then
  "$out/faulty_obj/Vlane_smoke_tb" +scene="$out/hand" +bist +fault=fakeram7_64x256 > "$out/faulty.log" 2>&1
  if grep -q "memory BIST failed, fail bits 0000011" "$out/faulty.log"; then
    echo "faulty node buffer: BIST flags both halves and nothing else, PASS"
  else
    echo "faulty node buffer: expected fail bits 0000011, FAIL, see $out/faulty.log"
    status=1
  fi
else
  echo "faulty node buffer: build failed, see $out/faulty_build.log"
  status=1
fi

echo "== lane smoke bench with 2, 3 and 4 box units"
for units in 2 3 4; do
  mkdir -p "$out/units$units"
  sed "s/localparam int BOX_UNITS = [0-9]*;/localparam int BOX_UNITS = $units;/" rtl/rtu_pkg.sv > "$out/units$units/rtu_pkg.sv"
  if verilator $flags --top-module lane_smoke_tb -Mdir "$out/units$units/obj" "$out/units$units/rtu_pkg.sv" $lane_rtl \
      $models tests/lane/lane_smoke_tb.sv > "$out/units$units/build.log" 2>&1; then
    for seed in 3 4 8; do
      "$out/units$units/obj/Vlane_smoke_tb" +scene="$out/scene$seed" +verilator+rand+reset+2 \
        > "$out/units$units/scene$seed.log" 2>&1
      judge "$units units, scene $seed" "$out/units$units/scene$seed.log"
    done
  else
    echo "$units units: build failed, see $out/units$units/build.log"
    status=1
  fi
done

echo "== lane smoke bench on Icarus, four-state"
if iverilog -g2012 -o "$out/smoke.vvp" -s lane_smoke_tb rtl/rtu_pkg.sv $lane_rtl $models tests/lane/lane_smoke_tb.sv \
    > "$out/icarus_build.log" 2>&1; then
  vvp -n "$out/smoke.vvp" +scene="$out/hand" +bist > "$out/icarus_hand.log" 2>&1
  judge "icarus hand_bist" "$out/icarus_hand.log"
  vvp -n "$out/smoke.vvp" +scene="$out/scene4" +reset_at=300 > "$out/icarus_scene4.log" 2>&1
  judge "icarus scene4_reset" "$out/icarus_scene4.log"
else
  echo "icarus: build failed, see $out/icarus_build.log"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
