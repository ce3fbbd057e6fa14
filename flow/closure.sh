#!/usr/bin/env bash
# The closure stage, last to touch timing: on the wires of the reroute, trim the insertion delay of the
# core and tx trees to their targets, then repair hold at FF and setup at SS in every mode, by Vt swaps
# alone, so that no wire changes after the reroute. Each mode and corner is timed in a session of its
# own, set up as sign-off sets up its own (flow/closure_lib.tcl).
# usage: flow/closure.sh OPENROAD_COMMAND...   (from flow/flow.mk; settings from flow/config.mk)
set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
dir=$flow_dir/closure
rounds=${CLOSE_ROUNDS:?}
setup_margin=${CLOSE_SETUP_MARGIN:?}
hold_margin=${CLOSE_HOLD_MARGIN:?}
modes="wide narrow shift"
rm -rf "$dir"
mkdir -p "$dir/logs"

# session STEP MODE CORNER DB OUT MARGIN KEEP...
session() {
  local step=$1 mode=$2 corner=$3 db=$4 out=$5 margin=$6
  shift 6
  CLOSE_STEP=$step CLOSE_MODE=$mode CLOSE_CORNER=$corner CLOSE_DB=$db CLOSE_OUT=$out CLOSE_MARGIN=$margin \
    CLOSE_KEEP="$*" "${command[@]}" flow/closure_session.tcl >"$dir/logs/$(basename "$out" .txt).log" 2>&1 || {
      tail -n 20 "$dir/logs/$(basename "$out" .txt).log"
      echo "closure: the $step session in $mode at $corner failed" >&2
      return 1
    }
}

# apply RULE DB_IN DB_OUT OUT FILE...
apply() {
  local rule=$1 db=$2 db_out=$3 out=$4
  shift 4
  CLOSE_RULE=$rule CLOSE_DB=$db CLOSE_DB_OUT=$db_out CLOSE_OUT=$out CLOSE_APPLY="$*" \
    "${command[@]}" flow/closure_apply.tcl >"$dir/logs/$(basename "$out" .txt).log" 2>&1 || {
      tail -n 20 "$dir/logs/$(basename "$out" .txt).log"
      echo "closure: applying $* failed" >&2
      return 1
    }
  grep '^closure:' "$dir/logs/$(basename "$out" .txt).log"
}

# Runs the sessions given as lines of arguments side by side, and fails if any failed
side_by_side() {
  local pids=() line
  while read -r line; do
    [[ -z $line ]] && continue
    # shellcheck disable=SC2086
    session $line &
    pids+=($!)
  done
  local failed=0 pid
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  return $failed
}

command=("$@")
db=$flow_dir/5_5_reroute.odb
CLOSE_DB=$db "${command[@]}" flow/closure_extract.tcl >"$dir/logs/extract.log" 2>&1 || {
  tail -n 20 "$dir/logs/extract.log"
  exit 1
}

# Insertion trim, on the core mean halfway between the wide and narrow modes
side_by_side <<EOF
measure narrow SS $db $dir/measure_narrow.txt 0
measure wide SS $db $dir/measure_wide.txt 0
EOF
offset=$(awk 'FNR == NR && $1 == "core" { narrow = $2 } FNR != NR && $1 == "core" { print narrow - $2 }' \
  "$dir/measure_narrow.txt" "$dir/measure_wide.txt")
echo "closure: core mean in narrow is $offset ps after the wide mode's"
session trim wide SS "$db" "$dir/trim.txt" "$offset"
grep '^closure:' "$dir/logs/trim.log"
apply fastest "$db" "$dir/trim.odb" "$dir/trim_made.txt" "$dir/trim.txt"
db=$dir/trim.odb

setup_lists=()
hold_lists=()
for round in $(seq 1 "$rounds"); do
  side_by_side <<EOF
$(for mode in $modes; do echo "hold $mode FF $db $dir/hold_${round}_$mode.txt $hold_margin ${setup_lists[*]}"; done)
EOF
  for mode in $modes; do
    grep -h '^closure: .* endpoints under\|cells slowed' "$dir/logs/hold_${round}_$mode.log" | sed "s/^/$mode: /"
  done
  apply slowest "$db" "$dir/hold_$round.odb" "$dir/hold_${round}_made.txt" $dir/hold_${round}_{wide,narrow,shift}.txt
  db=$dir/hold_$round.odb
  hold_lists+=("$dir/hold_${round}_made.txt")

  side_by_side <<EOF
$(for mode in $modes; do echo "setup $mode SS $db $dir/setup_${round}_$mode.txt $setup_margin ${hold_lists[*]}"; done)
EOF
  for mode in $modes; do
    grep -h '^closure: .*worst setup\|cells swapped for setup' "$dir/logs/setup_${round}_$mode.log" | sed "s/^/$mode: /"
  done
  apply fastest "$db" "$dir/setup_$round.odb" "$dir/setup_${round}_made.txt" $dir/setup_${round}_{wide,narrow,shift}.txt
  db=$dir/setup_$round.odb
  setup_lists+=("$dir/setup_${round}_made.txt")

  if [[ ! -s $dir/hold_${round}_made.txt && ! -s $dir/setup_${round}_made.txt ]]; then
    echo "closure: round $round changed nothing"
    break
  fi
done

# The result in every mode at both corners
for corner in SS FF; do
  side_by_side <<EOF
$(for mode in $modes; do echo "check $mode $corner $db $dir/check_${mode}_$corner.txt $setup_margin,$hold_margin"; done)
EOF
done
cat $dir/check_*_SS.txt $dir/check_*_FF.txt | tee "$dir/summary.txt"
cat "$dir"/trim_made.txt "$dir"/hold_*_made.txt "$dir"/setup_*_made.txt > "$dir/swaps.txt"
echo "closure: $(wc -l < "$dir/swaps.txt") cells swapped in all"
cp "$db" "$flow_dir/5_6_closure.odb"
