#!/usr/bin/env bash
# Release 1.1 with the slip monitor's flag a level again, as in release 1.0: the patch goes in after the ECO's own
set -euo pipefail

cp tests/faults/eco_slip_not_kept.patch eco/zz_slip_not_kept.patch
make --no-print-directory eco-src
