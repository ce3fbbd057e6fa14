#!/usr/bin/env bash
# Run one flow stage unless its inputs are unchanged, by content, since it last passed.
# usage: flow/stage.sh OUTPUT LOG [-v VARIABLE]... INPUT... -- COMMAND...
# The key is the content of every INPUT, the value of every VARIABLE and the command line.
set -euo pipefail

output=$1
log=$2
shift 2

inputs=()
variables=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  if [[ $1 == "-v" ]]; then
    variables+=("$2")
    shift 2
  else
    inputs+=("$1")
    shift
  fi
done
if [[ $# -eq 0 ]]; then
  echo "stage.sh: no command for $output" >&2
  exit 2
fi
shift

for file in "${inputs[@]}"; do
  if [[ ! -f $file ]]; then
    echo "stage.sh: input $file of $output is missing" >&2
    exit 1
  fi
done
key=$( {
  sha256sum "${inputs[@]}" | cut -d' ' -f1
  for variable in "${variables[@]}"; do
    printf '%s=%s\n' "$variable" "${!variable-}"
  done
  printf '%s\n' "$@"
} | sha256sum | cut -d' ' -f1)

stamp=$output.sha256
if [[ -f $output && -f $stamp && $(cat "$stamp") == "$key" ]]; then
  echo "$output is up to date"
  exit 0
fi

mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$stamp"
echo "making $output (log $log)"
start=$(date +%s)
if ! "$@" >"$log" 2>&1; then
  tail -n 30 "$log"
  echo "stage.sh: $output failed, see $log" >&2
  exit 1
fi
if [[ ! -f $output ]]; then
  echo "stage.sh: $output was not written, see $log" >&2
  exit 1
fi
echo "$key" >"$stamp"
echo "made $output in $(( $(date +%s) - start )) s"
