#!/usr/bin/env bash
# Packages that the checks import, beyond the EDA tools of the machine image
set -euo pipefail

need_tool() {
  command -v "$1" >/dev/null 2>&1 || { echo "install_deps: $1 is missing from this machine" >&2; exit 1; }
}

for tool in yosys openroad verilator iverilog signoff make python3; do
  need_tool "$tool"
done

if ! python3 -c "import pytest" 2>/dev/null; then
  python3 -m pip install --quiet --disable-pip-version-check pytest
fi
