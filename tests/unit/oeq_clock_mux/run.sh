#!/bin/bash
# Clock mux unit test: several fixed phase offsets of clk_obs_b, and two drifting ones
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/oeq_clock_mux
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_oeq_clock_mux \
  -Mdir "$out/obj" -o sim \
  tests/unit/oeq_clock_mux/tb_oeq_clock_mux.sv rtl/oeq_clock_mux.sv sim/models/asap7_cells.sv > "$out/build.log" 2>&1 || { echo "FAIL: build, see $out/build.log"; exit 1; }
status=0
for args in "+offset_b_ps=0" "+offset_b_ps=1" "+offset_b_ps=113.3" "+offset_b_ps=226.05" \
            "+offset_b_ps=451.9" "+offset_b_ps=452.1" "+offset_b_ps=677" "+offset_b_ps=904.2" \
            "+offset_b_ps=1130.25" "+offset_b_ps=1356.2" \
            "+half_b_ps=677.3 +switches=400" "+half_b_ps=679.1 +offset_b_ps=300 +switches=400"; do
  log="$out/run_$(echo "$args" | tr -c 'a-z0-9.' '_').log"
  # shellcheck disable=SC2086
  "$out/obj/sim" $args +verilator+seed+7 > "$log" 2>&1 || true
  if grep -q '^TEST PASS' "$log"; then
    echo "pass $args: $(grep '^offset' "$log")"
  else
    echo "FAIL $args (see $log)"
    status=1
  fi
done
exit $status
