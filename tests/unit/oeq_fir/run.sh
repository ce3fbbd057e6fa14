#!/bin/bash
# Unit test of oeq_fir at every accepted tap count, in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/oeq_fir}
mkdir -p "$build"

for taps in 2 3 4; do
  verilator --binary --timing -Wno-fatal -GTAPS=$taps \
    --top-module tb_oeq_fir -Mdir "$build/taps$taps" \
    "$root/sim/models/asap7_cells.sv" \
    "$root/rtl/oeq_clock_gate.sv" \
    "$root/rtl/oeq_fir_csa_tree.sv" \
    "$root/rtl/oeq_fir_adder.sv" \
    "$root/rtl/oeq_fir_phase.sv" \
    "$root/rtl/oeq_fir.sv" \
    "$root/tests/unit/oeq_fir/tb_oeq_fir.sv" > "$build/taps$taps.build.log" 2>&1
  "$build/taps$taps/Vtb_oeq_fir" +verilator+seed+$taps
done
