#!/bin/bash
# Unit test of oeq_capture in Verilator, in wide and narrow core timing at several fab phases
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/oeq_capture}
mkdir -p "$build"

verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module tb_oeq_capture -Mdir "$build/obj" -o sim \
  "$root/sim/models/asap7_cells.sv" \
  "$root/sim/models/fakeram_256x64.sv" \
  "$root/rtl/oeq_reset_sync.sv" \
  "$root/rtl/oeq_sync.sv" \
  "$root/rtl/oeq_clock_gate.sv" \
  "$root/rtl/oeq_cap_buffer.sv" \
  "$root/rtl/oeq_link_reset.sv" \
  "$root/rtl/oeq_async_fifo.sv" \
  "$root/rtl/oeq_packet_decoder.sv" \
  "$root/rtl/oeq_packet_executor.sv" \
  "$root/rtl/oeq_capture.sv" \
  "$root/tests/unit/oeq_capture/lms_standin.sv" \
  "$root/tests/unit/oeq_capture/tb_oeq_capture.sv" > "$build/build.log" 2>&1

status=0
for args in "+verilator+seed+1" \
            "+verilator+seed+2 +fab_phase_ps=911.3 +out_stall=60" \
            "+verilator+seed+3 +core_half_ps=678.15 +fab_phase_ps=13.7" \
            "+verilator+seed+4 +core_half_ps=678.15 +fab_phase_ps=1500.1 +out_stall=10"; do
  log="$build/run_$(echo "$args" | tr -c 'a-z0-9.' '_').log"
  # shellcheck disable=SC2086
  "$build/obj/sim" $args > "$log" 2>&1 || true
  if grep -q '^TEST PASS' "$log"; then
    echo "pass $args: $(grep '^responses' "$log")"
  else
    echo "FAIL $args (see $log)"
    status=1
  fi
done
exit $status
