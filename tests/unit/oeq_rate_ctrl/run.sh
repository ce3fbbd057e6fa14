#!/bin/bash
# Rate control unit test at several phase offsets of clk_obs_b
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/oeq_rate_ctrl
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_oeq_rate_ctrl \
  -Mdir "$out/obj" -o sim \
  tests/unit/oeq_rate_ctrl/tb_oeq_rate_ctrl.sv rtl/oeq_rate_ctrl.sv rtl/oeq_clock_mux.sv \
  rtl/oeq_reset_sync.sv rtl/oeq_sync.sv sim/models/asap7_cells.sv > "$out/build.log" 2>&1 || { echo "FAIL: build, see $out/build.log"; exit 1; }
status=0
for offset in 0 1 226.05 451.9 677 904.2 1130.25; do
  log="$out/run_$offset.log"
  "$out/obj/sim" "+offset_b_ps=$offset" +verilator+seed+11 > "$log" 2>&1 || true
  if grep -q '^TEST PASS' "$log"; then
    echo "pass +offset_b_ps=$offset: $(grep '^offset' "$log")"
  else
    echo "FAIL +offset_b_ps=$offset (see $log)"
    status=1
  fi
done
exit $status
