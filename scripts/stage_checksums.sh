#!/usr/bin/env bash
# Writes the DEF of every saved flow stage and lists its SHA-256, so that two builds can be compared
# stage by stage. The database files themselves are not compared: two equal designs can be stored in
# different byte orders.
# usage: scripts/stage_checksums.sh [FLOW_DIR] [OUT_FILE]
set -euo pipefail
flow_dir=${1:-build/flow}
out=${2:-$flow_dir/stage_checksums.txt}
stages="1_synth 2_1_floorplan 2_2_power 3_1_global_place 3_2_repair 3_place 4_1_scan 4_2_tree 4_3_macro_tree
  4_cts 5_1_grt 5_2_route 5_3_eco 5_3_hold 5_4_shift 5_5_reroute 5_6_closure 6_final"
defs=$flow_dir/defs
mkdir -p "$defs"
pids=()
for stage in $stages; do
  if [[ ! -f $flow_dir/$stage.odb ]]; then
    echo "stage_checksums: $flow_dir/$stage.odb is missing" >&2
    exit 1
  fi
  printf 'read_db %s\nwrite_def %s\n' "$flow_dir/$stage.odb" "$defs/$stage.def" > "$defs/$stage.tcl"
  openroad -no_init -no_splash -exit -threads 1 "$defs/$stage.tcl" > "$defs/$stage.log" 2>&1 &
  pids+=($!)
  # Four at a time: the routed stages take 5 GB each
  if (( ${#pids[@]} == 4 )); then
    for pid in "${pids[@]}"; do wait "$pid" || { echo "stage_checksums: a DEF could not be written" >&2; exit 1; }; done
    pids=()
  fi
done
for pid in "${pids[@]}"; do wait "$pid" || { echo "stage_checksums: a DEF could not be written" >&2; exit 1; }; done
: > "$out"
for stage in $stages; do
  if [[ ! -s $defs/$stage.def ]]; then
    echo "stage_checksums: no DEF for $stage, see $defs/$stage.log" >&2
    exit 1
  fi
  printf '%s  %s\n' "$(sha256sum < "$defs/$stage.def" | cut -d' ' -f1)" "$stage" >> "$out"
done
cat "$out"
