#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# install_packages.sh : packages and tools the build needs
# ----------------------------------------------------------------------------
set -eu

# Python for the reference model
python3 -c "import numpy" 2>/dev/null || python3 -m pip install --quiet numpy

# Installed tools; a missing one fails the build
missing=0
for tool in signoff verilator openroad yosys; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
make -s -f tools/tools.mk check-tools || missing=1
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
[ -d "$FLOW_HOME/platforms/asap7" ] || { echo "missing ASAP7 platform"; missing=1; }

# The GDS merge runs in the Python that carries the layout viewer's module
PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python3}
"$PYTHON_EXE" -c "import klayout.db" 2>/dev/null || { echo "missing klayout module in $PYTHON_EXE"; missing=1; }
exit $missing
