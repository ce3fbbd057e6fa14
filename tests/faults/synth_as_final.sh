#!/usr/bin/env bash
# Synthesis of the patched RTL and the scan flop swap, saved as the final database for the netlist checks (no layout)
set -euo pipefail

make --no-print-directory synth
openroad -no_init -no_splash -exit -threads 2 tests/faults/synth_as_final.tcl
