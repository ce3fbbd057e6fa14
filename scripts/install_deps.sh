#!/usr/bin/env bash
# Packages that the checks import, beyond the EDA tools of the machine image
set -euo pipefail

need_tool() {
  command -v "$1" >/dev/null 2>&1 || { echo "install_deps: $1 is missing from this machine" >&2; exit 1; }
}

for tool in yosys openroad verilator iverilog signoff make python3; do
  need_tool "$tool"
done

# pytest for the model's tests: the distribution's package where pip may not write to the system
if ! python3 -c "import pytest" 2>/dev/null; then
  if command -v apt-get >/dev/null 2>&1 && [ "$(id -u)" = 0 ]; then
    apt-get install -y -q python3-pytest >/dev/null || { apt-get update -q >/dev/null && apt-get install -y -q python3-pytest >/dev/null; }
  else
    python3 -m pip install --quiet --disable-pip-version-check --user pytest
  fi
fi
python3 -c "import pytest" || { echo "install_deps: pytest could not be installed" >&2; exit 1; }
