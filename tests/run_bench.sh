#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh : build the top-level bench in Verilator and run every test
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/bench}
DESIGN=${DESIGN:-design.json}
JOBS=${JOBS:-2}

# ----------------------------------------------------------------------------
# Sources and runs from design.json
# ----------------------------------------------------------------------------

read_design() {
  python3 -c "import json; d = json.load(open('$DESIGN')); print($1)"
}

rtl_files=$(read_design "' '.join(d['files'])")
bench_files=$(read_design "' '.join(d['bench']['files'])")
bench_top=$(read_design "d['bench']['top']")
period_ns=$(read_design "d['clocks'][0]['period_ns']")
mapfile -t runs < <(read_design "'\n'.join(d['bench']['plusargs'])")

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Kit macros and cells take the models in tb/models, as sign-off takes the kit's
rm -rf "$BUILD"
mkdir -p "$BUILD"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
       -j "$JOBS" --top-module "$bench_top" -Mdir "$BUILD/obj" -o sim \
       $rtl_files tb/models/*.sv $bench_files > "$BUILD/build.log" 2>&1; then
  tail -40 "$BUILD/build.log"
  echo "bench build FAILED"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$BUILD/obj/sim" +verilator+seed+1 $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
    printf "%-60s FAIL  %6.1f s  (%s)\n" "$run" "$seconds" "$log"
    grep -m 10 "ERROR" "$log"
  else
    printf "%-60s pass  %6.1f s\n" "$run" "$seconds"
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "%d runs, %d failed, %.1f s\n" "${#runs[@]}" "$failed" "$total"

[ $failed -eq 0 ]
