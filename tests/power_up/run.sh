#!/bin/sh
# Power-up reset runs of the top under Verilator
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/power_up}
sources=${RTL_DIR:-rtl}
seeds=${SEEDS:-100}
late_seeds=${LATE_SEEDS:-200}
jobs=${JOBS:-3}
phases="1 3 5 7 9 9.9"
starts="10 15 20 25 30 35 40 45 50 55"
spread=5
clk_starts="10 30 60 90"
clk_spread=10
rm -rf "$out/logs"
mkdir -p "$out/logs"

# Build from RTL_DIR, which holds every RTL file
if [ ! -f "$sources/rtu_pkg.sv" ]; then
  echo "power-up: FAIL, no rtu_pkg.sv in $sources"
  exit 1
fi
rtl="$sources/rtu_pkg.sv $(ls "$sources"/*.sv | grep -v '/rtu_pkg.sv$' | tr '\n' ' ')"
models="sram/fakeram7_256x256.sv sram/fakeram_256x128.sv sram/fakeram7_256x32.sv sram/fakeram7_64x256.sv sram/fakeregfile_128x64.sv sram/fakeregfile_64x64.sv"

echo "== building with Verilator from $sources"
if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module power_up_tb \
    -Mdir "$out/obj" $rtl $models tests/power_up/power_up_tb.sv > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

# Run one point from its own random start states
# The first argument (csr or clk) picks the clock that starts late and its plusargs. The seed alone
# sets the power-up value of every flop and the start's offset within the spread, so each point
# takes other seeds. A run passes when it prints BENCH PASS and no BENCH FAIL, so a crash or a hang
# fails it.
failing=0
runs=0
first=1
run_edge() {
  clock=$1
  edge=$2
  edge_spread=$3
  last=$((first + $4 - 1))
  if [ "$edge_spread" = 0 ]; then
    label="$edge ns"
  else
    label="$edge ns + up to $edge_spread ns"
  fi
  if [ "$clock" = clk ]; then
    label="first clk edge $label after the first csr_clk edge"
  else
    label="first csr_clk edge at $label"
  fi
  seq "$first" "$last" | xargs -P "$jobs" -I SEED sh -c \
    'timeout 60 "$1/obj/Vpower_up_tb" +$2_start_ns=$3 +$2_spread_ns=$4 +verilator+rand+reset+2 +verilator+seed+$5 \
      > "$1/logs/$2_edge$3_seed$5.log" 2>&1' sh "$out" "$clock" "$edge" "$edge_spread" SEED
  edge_failing=0
  for seed in $(seq "$first" "$last"); do
    log="$out/logs/${clock}_edge${edge}_seed$seed.log"
    if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
      edge_failing=$((edge_failing + 1))
      if [ $failing -lt 10 ]; then
        echo "FAIL $label, seed $seed: $(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
      fi
      failing=$((failing + 1))
    fi
  done
  echo "$label: seeds $first to $last, $edge_failing failing"
  runs=$((runs + $4))
  first=$((last + 1))
}

# Sweep the edge over the first csr_clk period, then start csr_clk up to 60 ns late
start=$(date +%s)
echo "== running $seeds random start states at each first csr_clk edge of $phases ns"
for phase in $phases; do
  run_edge csr "$phase" 0 "$seeds"
done
echo "== running $late_seeds random start states at each late start of $starts ns, each plus up to $spread ns"
for edge in $starts; do
  run_edge csr "$edge" "$spread" "$late_seeds"
done

# Start clk 10 to 100 ns after csr_clk
echo "== running $late_seeds random start states with clk starting $clk_starts ns after csr_clk, each plus up to $clk_spread ns"
for edge in $clk_starts; do
  run_edge clk "$edge" "$clk_spread" "$late_seeds"
done

echo "power-up: $failing failing runs of $runs in $(($(date +%s) - start)) s, logs in $out/logs"
if [ $failing -ne 0 ]; then
  echo "power-up: FAIL"
  exit 1
fi
echo "power-up: PASS"
