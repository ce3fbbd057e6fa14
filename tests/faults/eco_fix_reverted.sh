#!/usr/bin/env bash
# Release 1.1 without its RTL change: the patched copy keeps 1.1's testbench and reset runs on 1.0's RTL
set -euo pipefail

rm eco/rtl.patch
make --no-print-directory eco-src
