#!/usr/bin/env bash
# Runs every unit test under tests/unit and counts the results
set -uo pipefail

passed=0
failed=0
for script in tests/unit/*/run.sh; do
  unit=$(basename "$(dirname "$script")")
  log=build/unit/$unit.log
  mkdir -p build/unit
  if bash "$script" >"$log" 2>&1; then
    echo "pass $unit"
    passed=$((passed + 1))
  else
    echo "FAIL $unit ($log)"
    tail -n 20 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

if [ $((passed + failed)) -eq 0 ]; then
  echo "unit: no test found"
  exit 1
fi
echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
