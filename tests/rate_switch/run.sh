#!/bin/bash
# Rate switches with both converter clocks running, at several phase offsets of clk_obs_b
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/own/rate_switch}
rtl_files=${RTL_FILES:-$(cat "$root/rtl/files.f")}
mkdir -p "$build"
cd "$root"

# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4 \
  --top-module oeq_rate_switch_tb +incdir+tb \
  sim/models/*.sv $rtl_files tb/oeq_tb_pkg.sv tests/rate_switch/oeq_rate_switch_tb.sv \
  --Mdir "$build/obj" -o sim > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "rate_switch: build failed, see $build/build.log"
  exit 1
fi

# The seed sets the start of clk_obs_b. These seeds put its edges at offsets from 7 ps to 221 ps of the 226 ps in
# which the two clocks' edges repeat, so nearly coincident edges are met on both sides.
seeds=(2 35 34 29 30 38 40 37 28 39 41)
failed=0
offsets=()
for seed in "${seeds[@]}"; do
  log="$build/seed_$seed.log"
  "$build/obj/sim" +test=rate +seed=$seed +period_ns=0.9042 > "$log" 2>&1
  last=$(grep -v '^RATE_SWITCH' "$log" | grep -v '^- ' | tail -1)
  summary=$(grep '^RATE_SWITCH' "$log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ -n "$summary" ]; then
    echo "pass  seed $seed  ${summary#RATE_SWITCH }"
  else
    echo "FAIL  seed $seed  ${summary#RATE_SWITCH }  ($log)"
    grep "BENCH FAIL\|Assertion" "$log" | head -5
    failed=$((failed + 1))
  fi
  offset=$(echo "$summary" | sed -n 's/.*offset_ps \([0-9]*\).*/\1/p')
  [ -n "$offset" ] && offsets+=("$offset")
done

# The offsets must reach every fifth of the 226 ps, so that a change of the bench's random draw
# cannot quietly leave part of the range untested
buckets=$(for offset in "${offsets[@]}"; do echo $((offset * 5 / 226)); done | sort -u | wc -l)
if [ "$buckets" -lt 5 ]; then
  echo "FAIL  offsets ${offsets[*]} ps cover $buckets of 5 fifths of the 226 ps edge pattern"
fi
echo "$((${#seeds[@]} - failed)) of ${#seeds[@]} seeds passed, offsets in $buckets of 5 fifths"
source scripts/own_pending.sh
own_verdict rate_switch $((failed == 0 && buckets >= 5)) "offsets ${offsets[*]} ps, logs in $build"
