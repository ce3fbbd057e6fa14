#!/usr/bin/env bash
# deliberate test bug: the SI connections of the first two scan flops in the final netlist are swapped
set -euo pipefail

netlist=build/flow/6_final.v
mapfile -t lines < <(grep -n '^ *\.SI(' "$netlist" | head -2 | cut -d: -f1)
awk -v first="${lines[0]}" -v second="${lines[1]}" '
  NR == FNR { if (FNR == first) a = $0; if (FNR == second) b = $0; next }
  FNR == first { print b; next }
  FNR == second { print a; next }
  { print }' "$netlist" "$netlist" > "$netlist.crossed"
mv "$netlist.crossed" "$netlist"
echo "scan_chains_crossed: SI of lines ${lines[0]} and ${lines[1]} swapped"
sed -n "${lines[0]}p;${lines[1]}p" "$netlist"
