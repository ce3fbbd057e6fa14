#!/usr/bin/env bash
# Packages that the checks import, beyond the EDA tools of the machine image
set -euo pipefail

need_tool() {
  command -v "$1" >/dev/null 2>&1 || { echo "install_deps: $1 is missing from this machine" >&2; exit 1; }
}

for tool in yosys openroad verilator iverilog signoff make python3; do
  need_tool "$tool"
done

# pytest for the model's tests, into the python3 that runs them (make model-test). The distribution's
# own interpreter takes the distribution's package, since pip may not write there. Any other one,
# such as a pyenv or a virtual environment ahead of it on PATH, takes the package from PyPI.
python=$(command -v python3)
if ! "$python" -c "import pytest" 2>/dev/null; then
  if "$python" -c "import sys, sysconfig, os; sys.exit(not os.path.isfile(os.path.join(sysconfig.get_path('stdlib'), 'EXTERNALLY-MANAGED')))" \
     && command -v apt-get >/dev/null 2>&1 && [ "$(id -u)" = 0 ]; then
    apt-get install -y -q python3-pytest >/dev/null || { apt-get update -q >/dev/null && apt-get install -y -q python3-pytest >/dev/null; }
  elif [ -w "$("$python" -c "import sysconfig; print(sysconfig.get_path('purelib'))")" ]; then
    "$python" -m pip install --quiet --disable-pip-version-check pytest
  else
    "$python" -m pip install --quiet --disable-pip-version-check --user pytest
  fi
fi
"$python" -c "import pytest" || { echo "install_deps: pytest could not be installed for $python" >&2; exit 1; }
echo "install_deps: pytest $("$python" -c "import pytest; print(pytest.__version__)") for $python"
