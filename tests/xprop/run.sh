#!/bin/sh
# Four-state reset test of the top
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/xprop}
source_dir=${RTL_DIR:-rtl}

# Choose the variant: the RTL must pass, and "bad" must fail on finish_valid
case "${1:-}" in
  "") variant=rtl ;;
  bad) variant=bad ;;
  *) echo "usage: $0 [bad]"; exit 2 ;;
esac
work="$out/$variant"
rm -rf "$work"
mkdir -p "$work"

# Take the RTL from RTL_DIR, which holds every RTL file
if [ ! -f "$source_dir/rtu_pkg.sv" ]; then
  echo "xprop ($variant): FAIL, no rtu_pkg.sv in $source_dir"
  exit 1
fi

# Make the bad copy
# Every RTL file is copied, and the finish register's reset assignment becomes a hold.
sources=$source_dir
if [ $variant = bad ]; then
  sources="$work/rtl"
  mkdir -p "$sources"
  cp "$source_dir"/*.sv "$sources/"
  python3 - "$sources/rtu_top_finish.sv" <<'PYTHON' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
reset = "    if (rst) begin\n      finish_valid <= 1'b0;\n"
if text.count(reset) != 1:
    sys.exit(f"xprop: the reset of finish_valid was not found once in {path}")
open(path, "w").write(text.replace(reset, "    if (rst) begin\n      finish_valid <= finish_valid;\n"))
print(f"xprop: {path}: finish_valid now holds its value in reset")
PYTHON
fi

# Write the RTL back as plain Verilog
# Icarus 13 stops on a member select of an unpacked array element (an assertion in elab_expr.cc),
# which the RTL uses about twenty times. Yosys reads it with slang and writes it after proc instead,
# so an if or case becomes a multiplexer, which passes an unknown select on as X where the branches
# differ rather than taking the else branch. The test is therefore more pessimistic than the RTL.
echo "== xprop ($variant): converting $sources with yosys"
rtl="$sources/rtu_pkg.sv $(ls "$sources"/*.sv | grep -v '/rtu_pkg.sv$' | tr '\n' ' ')"
models=$(ls sram/*.sv | tr '\n' ' ')
blackboxes=$(for model in sram/*.sv; do printf -- '--blackboxed-module %s ' "$(basename "$model" .sv)"; done)
cat > "$work/convert.ys" <<YOSYS
read_slang --keep-hierarchy --ignore-assertions --top rtu_top $blackboxes $rtl $models
setattr -unset init
hierarchy -top rtu_top
proc
bwmuxmap
demuxmap
write_verilog -noattr $work/rtu_top_rtl.v
YOSYS
if ! TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$work/convert.log" "$work/convert.ys" > /dev/null 2>&1; then
  echo "xprop ($variant): FAIL, the conversion failed, see $work/convert.log"
  exit 1
fi

# Build and run under Icarus
echo "== xprop ($variant): building with Icarus"
if ! iverilog -g2012 -s xprop_tb -o "$work/xprop.vvp" "$sources/rtu_pkg.sv" "$work/rtu_top_rtl.v" $models \
    tests/xprop/xprop_tb.sv > "$work/build.log" 2>&1; then
  echo "xprop ($variant): FAIL, the build failed, see $work/build.log"
  exit 1
fi

# Run the RTL with the first csr_clk edge at five points of its first period and three late ones
# Whether the csr_clk side's reset reaches the request flop before the clk side leaves reset depends
# on that phase. The clk side leaves reset about 37 ns after clk starts, and with a first edge at
# 20 ns or later the request flop has not been cleared by then and still holds its unknown power-up
# value. The bad copy runs at one edge.
if [ $variant = rtl ]; then
  edges="1000 4000 7000 9000 9900 20000 40000 60000"
else
  edges=5000
fi
failed=""
for edge in $edges; do
  echo "== xprop ($variant): running, first csr_clk edge at $edge ps"
  log="$work/run_$edge.log"
  started=$(date +%s)
  timeout 300 vvp -n "$work/xprop.vvp" +csr_phase_ps=$edge > "$log" 2>&1
  status=$?
  grep -e '^xprop' -e '^ERROR' -e '^XPROP' "$log"
  verdict=PASS
  if [ $variant = rtl ]; then
    if ! grep -q '^XPROP PASS' "$log" || grep -q '^ERROR' "$log"; then
      verdict=FAIL
    fi
  elif ! grep -q '^XPROP FAIL' "$log" || ! grep -q '^ERROR .*finish_valid is x' "$log"; then
    verdict=FAIL
  fi
  if [ $verdict = FAIL ]; then
    failed="$failed $edge"
  fi
  echo "xprop ($variant): first csr_clk edge at $edge ps, $verdict, vvp status $status, $(($(date +%s) - started)) s"
done

# Judge the runs
if [ $variant = rtl ]; then
  if [ -z "$failed" ]; then
    echo "xprop: PASS at first csr_clk edges $edges ps"
    exit 0
  fi
  echo "xprop: FAIL at first csr_clk edges$failed ps, see $work/run_*.log"
  exit 1
fi
if [ -z "$failed" ]; then
  echo "xprop (bad): the bench failed on finish_valid, as it must: PASS"
  exit 0
fi
echo "xprop (bad): the bench did not flag finish_valid: FAIL, see $work/run_5000.log"
exit 1
