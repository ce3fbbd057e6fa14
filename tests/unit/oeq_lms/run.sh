#!/bin/bash
# Unit test of oeq_lms at every accepted tap count, in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/oeq_lms}
mkdir -p "$build"

for taps in 2 3 4; do
  verilator --binary --timing --assert -Wno-fatal -GTAPS=$taps \
    --top-module tb_oeq_lms -Mdir "$build/taps$taps" \
    "$root/sim/models/asap7_cells.sv" \
    "$root/sim/models/fakeram_32x46.sv" \
    "$root/rtl/oeq_clock_gate.sv" \
    "$root/rtl/oeq_coef_store.sv" \
    "$root/rtl/oeq_lms.sv" \
    "$root/tests/unit/oeq_lms/tb_oeq_lms.sv" > "$build/taps$taps.build.log" 2>&1
  "$build/taps$taps/Vtb_oeq_lms" +verilator+seed+$taps
done
