#!/bin/sh
# Power-up reset runs of the top under Verilator
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/power_up}
seeds=${SEEDS:-100}
jobs=${JOBS:-3}
phases="1 3 5 7 9 9.9"
rm -rf "$out/logs"
mkdir -p "$out/logs"
rtl="rtl/rtu_pkg.sv $(ls rtl/*.sv | grep -v rtu_pkg.sv)"
models="sram/fakeram7_256x256.sv sram/fakeram_256x128.sv sram/fakeram7_256x32.sv sram/fakeram7_64x256.sv sram/fakeregfile_128x64.sv sram/fakeregfile_64x64.sv"

echo "== building with Verilator"
if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module power_up_tb \
    -Mdir "$out/obj" $rtl $models tests/power_up/power_up_tb.sv > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

# Run each first csr_clk edge from its own random start states
# The seed alone sets the power-up value of every flop, so each edge takes other seeds. A run passes
# when it prints BENCH PASS and no BENCH FAIL, so a crash or a hang fails it.
echo "== running $seeds random start states at each first csr_clk edge ($phases ns)"
start=$(date +%s)
failing=0
first=1
for phase in $phases; do
  last=$((first + seeds - 1))
  seq "$first" "$last" | xargs -P "$jobs" -I SEED sh -c \
    'timeout 60 "$1/obj/Vpower_up_tb" +csr_phase_ns=$2 +verilator+rand+reset+2 +verilator+seed+$3 > "$1/logs/phase$2_seed$3.log" 2>&1' \
    sh "$out" "$phase" SEED
  phase_failing=0
  for seed in $(seq "$first" "$last"); do
    log="$out/logs/phase${phase}_seed$seed.log"
    if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
      phase_failing=$((phase_failing + 1))
      if [ $failing -lt 10 ]; then
        echo "FAIL first csr_clk edge at $phase ns, seed $seed: $(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
      fi
      failing=$((failing + 1))
    fi
  done
  echo "first csr_clk edge at $phase ns: seeds $first to $last, $phase_failing failing"
  first=$((last + 1))
done

echo "power-up: $failing failing runs of $(($(echo $phases | wc -w) * seeds)) in $(($(date +%s) - start)) s, logs in $out/logs"
if [ $failing -ne 0 ]; then
  echo "power-up: FAIL"
  exit 1
fi
echo "power-up: PASS"
