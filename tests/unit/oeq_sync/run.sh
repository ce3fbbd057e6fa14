#!/bin/bash
# oeq_sync unit test
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/oeq_sync
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_oeq_sync \
  -Mdir "$out/obj" -o sim \
  tests/unit/oeq_sync/tb_oeq_sync.sv rtl/oeq_sync.sv  > "$out/build.log" 2>&1 || { echo "FAIL: build, see $out/build.log"; exit 1; }
"$out/obj/sim" > "$out/run.log" 2>&1 || true
if grep -q '^TEST PASS' "$out/run.log"; then
  echo "pass oeq_sync"
else
  echo "FAIL oeq_sync (see $out/run.log)"
  exit 1
fi
