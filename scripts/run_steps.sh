#!/usr/bin/env bash
# Runs named make targets in order, logs each, and ends with a pass/fail count.
# Usage: run_steps.sh LOGDIR TARGET...
set -uo pipefail

log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
for target in "$@"; do
  log="$log_dir/$target.log"
  start=$(date +%s)
  if make --no-print-directory "$target" >"$log" 2>&1; then
    status=pass
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
  fi
  echo "$status $target ($(( $(date +%s) - start )) s, $log)"
  if [ "$status" = FAIL ]; then
    tail -n 40 "$log" | sed 's/^/    /'
  fi
done

echo "steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
