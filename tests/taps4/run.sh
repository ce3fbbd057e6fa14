#!/bin/bash
# Builds the top-level checks at TAPS 4 and runs the offset and model-vector runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/bench/taps4}
mkdir -p "$build"
cd "$root"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4 \
  --top-module oeq_taps4_tb +incdir+tb \
  sim/models/*.sv $(cat rtl/files.f) tb/oeq_tb_pkg.sv tests/taps4/oeq_taps4_tb.sv \
  --Mdir "$build/obj" -o sim > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "taps4: build failed, see $build/build.log"
  exit 1
fi

# Offsets 4, 240, 5, 239 and one random odd and even, in both rates
runs=("+test=offsets +seed=11" "+test=offsets +seed=12" "+test=channel +seed=13"
      "+test=model +model_dir=tests/cases/model_taps4")
failed=0
for run in "${runs[@]}"; do
  log="$build/$(echo "$run" | tr -d '+' | sed 's/[ =\/]/_/g').log"
  "$build/obj/sim" $run +period_ns=0.9042 > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $run"
  else
    echo "FAIL  $run  ($log)"
    grep "BENCH FAIL" "$log" | head -5
    failed=$((failed + 1))
  fi
done
echo "$((${#runs[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
