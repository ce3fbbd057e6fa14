#!/bin/bash
# Observation alignment unit test, with the reference tap, at several core phases and both rates
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/unit/oeq_obs_align}
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_oeq_obs_align \
  -Mdir "$out/obj" -o sim \
  tests/unit/oeq_obs_align/tb_oeq_obs_align.sv rtl/oeq_obs_align.sv rtl/oeq_ref_tap.sv rtl/oeq_ref_buffer.sv \
  rtl/oeq_reset_sync.sv rtl/oeq_sync.sv sim/models/fakeregfile_128x64.sv > "$out/build.log" 2>&1 || { echo "FAIL: build, see $out/build.log"; exit 1; }
status=0
for args in "+core_offset_ps=1" "+core_offset_ps=200" "+core_offset_ps=452" "+core_offset_ps=700" \
            "+core_offset_ps=903" "+period_ps=1356.3 +core_offset_ps=5" "+period_ps=1356.3 +core_offset_ps=1000"; do
  log="$out/run_$(echo "$args" | tr -c 'a-z0-9.' '_').log"
  # shellcheck disable=SC2086
  "$out/obj/sim" $args > "$log" 2>&1 || true
  if grep -q '^TEST PASS' "$log"; then
    echo "pass $args: $(grep '^period' "$log")"
  else
    echo "FAIL $args (see $log)"
    status=1
  fi
done
exit $status
