#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_crossbar.sh : build and run the correlator front-end testbench
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/crossbar}
# Lane counts from the command line, else the whole accepted range
lane_counts=${*:-3 4 5 6 7 8 9 10}
# Lane count that runs a second time with test_mode 1
test_mode_lanes=${TEST_MODE_LANES:-8}
failed=0

sources=(
  rtl/sse_sram_256x128.sv
  rtl/sse_sram_256x64.sv
  tb/models/fakeram_256x128.sv
  tb/models/fakeram_256x64.sv
  rtl/sse_writer.sv
  rtl/sse_angle_buffer.sv
  rtl/sse_clock_gate.sv
  tb/models/ICGx1_ASAP7_75t_R.sv
  rtl/sse_crossbar.sv
  rtl/sse_lane.sv
  rtl/sse_result_buffer.sv
  tests/unit/sse_crossbar_tb.sv
)

for lanes in $lane_counts; do
  work=$build/lanes$lanes
  rm -rf "$work"
  mkdir -p "$work"

  # Package copy with this lane count
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$root/rtl/sse_pkg.sv" > "$work/sse_pkg.sv"
  if ! grep -q "localparam int LANES = $lanes;" "$work/sse_pkg.sv"; then
    echo "FAIL lanes $lanes: package copy has no LANES = $lanes"
    failed=1
    continue
  fi

  if ! (cd "$root" && verilator --binary --timing --assert -j 2 --threads 1 --unroll-count 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
          -Wno-UNUSEDPARAM --top-module sse_crossbar_tb --Mdir "$work/obj" \
          "$work/sse_pkg.sv" "${sources[@]}") > "$work/build.log" 2>&1; then
    echo "FAIL lanes $lanes: build, see $work/build.log"
    failed=1
    continue
  fi

  if "$work/obj/Vsse_crossbar_tb" +verilator+seed+$((lanes * 7919)) > "$work/run.log" 2>&1 \
      && grep -q "^PASS" "$work/run.log"; then
    grep -E "strip interval|latency|partial rounds|isolated frame|slow drain|^PASS" "$work/run.log"
  else
    echo "FAIL lanes $lanes: see $work/run.log"
    grep -E "Error|error" "$work/run.log" | head -5 || true
    failed=1
  fi

  # Clock gates open, as in test
  if [ "$lanes" = "$test_mode_lanes" ]; then
    if "$work/obj/Vsse_crossbar_tb" +test_mode +verilator+seed+$((lanes * 7919)) > "$work/run_test_mode.log" 2>&1 \
        && grep -q "^PASS" "$work/run_test_mode.log"; then
      echo "test_mode 1: $(grep "^PASS" "$work/run_test_mode.log")"
    else
      echo "FAIL lanes $lanes test_mode 1: see $work/run_test_mode.log"
      failed=1
    fi
  fi
done

exit $failed
