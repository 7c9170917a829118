#!/bin/sh
# ----------------------------------------------------------------------------
# run_control.sh : host interface and crossing unit testbench
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/unit/control}
seeds=${UNIT_SEEDS:-"1 2 3 4"}

mkdir -p "$out"

# Build
verilator --binary --timing -j 2 --threads 1 -Wno-fatal \
  --x-assign unique --x-initial unique --timescale 1ns/1ps \
  --top-module sse_ahb_tb -Mdir "$out/obj" -o sse_ahb_tb \
  "$root/rtl/sse_pkg.sv" \
  "$root/rtl/sse_sync.sv" \
  "$root/rtl/sse_reset_sync.sv" \
  "$root/rtl/sse_ahb.sv" \
  "$root/rtl/sse_cdc.sv" \
  "$root/rtl/sse_writer.sv" \
  "$root/rtl/sse_stream_out.sv" \
  "$root/tests/unit/sse_ahb_tb.sv" > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  echo "run_control: build failed"
  exit 1
}

# Runs from a random start state, one per seed
status=0
for seed in $seeds; do
  log="$out/seed_$seed.log"
  "$out/obj/sse_ahb_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
  # The simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "seed $seed: pass"
  else
    grep -E "BENCH FAIL|Error|error" "$log" | head -n 20
    echo "seed $seed: FAIL"
    status=1
  fi
done

exit $status
