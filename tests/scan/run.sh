#!/bin/bash
# Scan shift simulation of the final netlist in Icarus, with cell models built from the Liberty views
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/own/scan}
netlist=${NETLIST:-$root/build/flow/6_final.v}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$build"
cd "$root"
source scripts/own_pending.sh

if [ ! -f "$netlist" ]; then
  own_verdict scan_shift 0 "no netlist $netlist"
  exit
fi

# Chain lengths and inversions from the netlist
if ! tclsh tests/scan/trace_chains.tcl "$netlist" "$build/chains.svh"; then
  own_verdict scan_shift 0 "the chains of $netlist could not be traced"
  exit
fi

# Cell models from the typical Liberty views. The clock gates have no function there, so they get
# our own model under each name that the netlist uses.
commands=""
for vt in LVT RVT SLVT; do
  for lib in $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_*.lib.gz $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib; do
    commands="$commands read_liberty -ignore_miss_func $lib;"
  done
done
if ! yosys -q -l "$build/cells.log" -p "$commands write_verilog -noattr $build/cells.v" > /dev/null 2>&1; then
  echo "scan: FAIL, Yosys could not build the cell models, see $build/cells.log"
  exit 1
fi
: > "$build/icg_cells.v"
for master in $(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
  sed "s/ICG_MASTER/$master/" tests/scan/icg_model.v >> "$build/icg_cells.v"
done

# Taps, fill and decap cells have no pins and no model
grep -Ev '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ +[^ ]+ +\( *\); *$' "$netlist" > "$build/netlist.v"

iverilog -g2012 -o "$build/scan.vvp" -s oeq_scan_tb -I "$build" \
  "$build/cells.v" "$build/icg_cells.v" sim/models/fakeram_256x64.sv sim/models/fakeram_32x46.sv \
  sim/models/fakeregfile_128x64.sv "$build/netlist.v" tests/scan/oeq_scan_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "scan: FAIL, build failed, see $build/build.log"
  exit 1
fi

timeout 1500 vvp -n "$build/scan.vvp" > "$build/run.log" 2>&1
status=$?
grep "^scan:\|SCAN" "$build/run.log" | head -25
ok=1
if [ $status -ne 0 ] || [ "$(grep -c '^SCAN PASS$' "$build/run.log")" -ne 1 ] || grep -q "SCAN FAIL" "$build/run.log"; then
  ok=0
fi
own_verdict scan_shift $ok "exit $status, see $build/run.log"
