#!/bin/bash
# Directed reset runs: every reset at its minimum length, stepped through each transfer between clocks
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/own/resets}
rtl_files=${RTL_FILES:-$(cat "$root/rtl/files.f")}
mkdir -p "$build"
cd "$root"

# The probes reach inside dut, so they are compiled only here and never into sign-off's bench
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2 +define+OEQ_RESET_PROBES \
  --top-module oeq_tb +incdir+tb sim/models/*.sv $rtl_files tb/oeq_tb_pkg.sv tb/oeq_tb.sv \
  --Mdir "$build/obj" -o sim > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "resets: build failed, see $build/build.log"
  exit 1
fi

failed=0
runs=0
failed_runs=()
seed=11
for transfer in request response pointer rate; do
  for reset in obs tx fab all; do
    log="$build/${transfer}_$reset.log"
    runs=$((runs + 1))
    seed=$((seed + 1))
    timeout 60 "$build/obj/sim" +test=reset_$transfer +reset=$reset +seed=$seed +period_ns=0.9042 > "$log" 2>&1
    status=$?
    summary=$(grep '^RESET_STEPS' "$log")
    checked=$(grep '^RESET_CHECKED' "$log" | cut -d' ' -f2-)
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ -n "$summary" ] \
       && [ -n "$checked" ]; then
      echo "pass  ${summary#RESET_STEPS }, $checked"
    else
      echo "FAIL  transfer $transfer reset $reset seed $seed  ${summary#RESET_STEPS }, ${checked:-no residual count}  ($log)"
      grep "BENCH FAIL\|Assertion" "$log" | head -4 | sed 's/^/      /'
      failed=$((failed + 1))
      failed_runs+=("${transfer}_$reset")
    fi
  done
done
echo "$((runs - failed)) passed, $failed failed"
source scripts/own_pending.sh
own_verdict resets $((failed == 0)) "failed: ${failed_runs[*]:-none}, logs in $build"
