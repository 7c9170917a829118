#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_solver.sh : build and run the solver unit testbench
# ----------------------------------------------------------------------------

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${root}/build/unit/sse_solver"
cases="${1:-${root}/tests/cases/unit_solver}"

mkdir -p "${build}"
cd "${root}"

verilator --binary --timing -j 2 --Mdir "${build}" --top-module sse_solver_tb \
  -Wno-fatal -Wno-TIMESCALEMOD \
  rtl/sse_sram_256x256.sv rtl/sse_sram_256x64.sv \
  tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv \
  rtl/sse_solver_mac.sv rtl/sse_solver_divider.sv rtl/sse_solver.sv \
  tests/unit/sse_solver_tb.sv > "${build}/build.log" 2>&1 || {
  cat "${build}/build.log"
  echo "FAIL sse_solver_tb: build"
  exit 1
}

"${build}/Vsse_solver_tb" "+cases=${cases}/" | tee "${build}/run.log"
grep -q "^PASS sse_solver_tb" "${build}/run.log"
