#!/bin/bash
# oeq_clock_gate unit test
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/oeq_clock_gate
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_oeq_clock_gate \
  -Mdir "$out/obj" -o sim \
  tests/unit/oeq_clock_gate/tb_oeq_clock_gate.sv rtl/oeq_clock_gate.sv sim/models/asap7_cells.sv > "$out/build.log" 2>&1 || { echo "FAIL: build, see $out/build.log"; exit 1; }
"$out/obj/sim" > "$out/run.log" 2>&1 || true
if grep -q '^TEST PASS' "$out/run.log"; then
  echo "pass oeq_clock_gate"
else
  echo "FAIL oeq_clock_gate (see $out/run.log)"
  exit 1
fi
