#!/usr/bin/env bash
# Release 1.1 with the fab side's rst_obs_n synchronizer cut to two flops: the patch goes in after the
# ECO's own, and the synthesized, scan-swapped copy is saved as the ECO's final database (no layout)
set -euo pipefail
root=$(pwd)

cp tests/faults/eco_obs_sync_two_stages.patch eco/zz_obs_sync_two_stages.patch
make --no-print-directory eco-synth
cd build/eco/run
openroad -no_init -no_splash -exit -threads 2 "$root/tests/faults/synth_as_final.tcl"
