#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_back.sh : CORDIC, store and stream unit testbenches
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/back/unit}
cd "$ROOT"

# Bench name, then its sources
BENCHES=(
  "sse_cordic_tb       rtl/sse_cordic.sv rtl/sse_unwrap.sv rtl/sse_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv"
  "sse_store_tb        rtl/sse_measurement_store.sv rtl/sse_sram_2048x39.sv tb/models/fakeram7_2048x39.sv"
  "sse_stream_out_tb   rtl/sse_stream_out.sv"
)

passed=0
failed=0

for entry in "${BENCHES[@]}"; do
  read -r bench sources <<< "$entry"
  folder="$BUILD/$bench"
  mkdir -p "$folder"

  if ! verilator --binary --timing -j 2 --top-module "$bench" -Mdir "$folder" -o "$bench" \
        $sources "tests/unit/$bench.sv" > "$folder/build.log" 2>&1; then
    echo "FAIL $bench (build, see $folder/build.log)"
    failed=$((failed + 1))
    continue
  fi

  if "$folder/$bench" > "$folder/run.log" 2>&1 && grep -q "^1 passed, 0 failed" "$folder/run.log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    echo "FAIL $bench (see $folder/run.log)"
    failed=$((failed + 1))
  fi
  grep "^FIGURE\|^MISMATCH" "$folder/run.log" | head -20
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#BENCHES[@]}" ]
