#!/bin/bash
# oeq_reset_sync unit test
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/oeq_reset_sync
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_oeq_reset_sync \
  -Mdir "$out/obj" -o sim \
  tests/unit/oeq_reset_sync/tb_oeq_reset_sync.sv rtl/oeq_reset_sync.sv  > "$out/build.log" 2>&1 || { echo "FAIL: build, see $out/build.log"; exit 1; }
"$out/obj/sim" > "$out/run.log" 2>&1 || true
if grep -q '^TEST PASS' "$out/run.log"; then
  echo "pass oeq_reset_sync"
else
  echo "FAIL oeq_reset_sync (see $out/run.log)"
  exit 1
fi
