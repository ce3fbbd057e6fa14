#!/bin/bash
# Four-state RTL run in Icarus from an all-X start
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/own/xprop}
rtl_files=${RTL_FILES:-$(cat "$root/rtl/files.f")}
mkdir -p "$build"
cd "$root"

# Icarus warns that it cannot narrow the sensitivity of constant selects; the build fails only on errors
# shellcheck disable=SC2086
iverilog -g2012 -I tb -o "$build/xprop.vvp" -s oeq_xprop_tb sim/models/*.sv $rtl_files tests/xprop/oeq_xprop_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry: constant selects" "$build/build.log" | tail -20
  echo "xprop: build failed, see $build/build.log"
  exit 1
fi

timeout 1200 vvp -n "$build/xprop.vvp" > "$build/run.log" 2>&1
status=$?
grep "^xprop:\|XPROP" "$build/run.log" | head -25
ok=1
if [ $status -ne 0 ] || [ "$(grep -c '^XPROP PASS$' "$build/run.log")" -ne 1 ] || grep -q "XPROP FAIL" "$build/run.log"; then
  ok=0
fi
source scripts/own_pending.sh
own_verdict xprop $ok "exit $status, see $build/run.log"
