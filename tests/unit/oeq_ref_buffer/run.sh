#!/bin/bash
# oeq_ref_buffer unit test
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/oeq_ref_buffer
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_oeq_ref_buffer \
  -Mdir "$out/obj" -o sim \
  tests/unit/oeq_ref_buffer/tb_oeq_ref_buffer.sv rtl/oeq_ref_buffer.sv sim/models/fakeregfile_128x64.sv > "$out/build.log" 2>&1 || { echo "FAIL: build, see $out/build.log"; exit 1; }
"$out/obj/sim" > "$out/run.log" 2>&1 || true
if grep -q '^TEST PASS' "$out/run.log"; then
  echo "pass oeq_ref_buffer"
else
  echo "FAIL oeq_ref_buffer (see $out/run.log)"
  exit 1
fi
