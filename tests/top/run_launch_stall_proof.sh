#!/bin/sh
# Prove the launch stall decision equal to its adder form, with Yosys's SAT solver
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/launch_stall_proof}
mkdir -p "$out"

echo "== proving launch_stall_miter"
TMPDIR=${TMPDIR:-/tmp} yosys -p "read_slang tests/top/launch_stall_miter.sv --top launch_stall_miter; synth -flatten -top launch_stall_miter; sat -prove ok 1 -verify" > "$out/proof.log" 2>&1
if grep -q "SAT proof finished - no model found: SUCCESS" "$out/proof.log"; then
  echo "PROOF PASS"
else
  grep -E "ERROR|FAIL" "$out/proof.log" | head -5
  echo "PROOF FAIL (log $out/proof.log)"
  exit 1
fi
