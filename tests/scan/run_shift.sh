#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_shift.sh : shift simulation of a gate netlist through every chain
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

# SIM_RUN is the four-state simulator's compile-and-run command (tools/)
SIM_RUN=${SIM_RUN:-}
NETLIST=${NETLIST:-build/sse/final/sse.v}
CHAINS=${CHAINS:-build/sse/final/sse.chains}
BUILD=${BUILD:-build/scan/shift}
SEED=${SEED:-1}
CELL_MODELS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "$1"
  echo "shift simulation: FAIL"
  exit 1
}

[ -n "$SIM_RUN" ] || fail "SIM_RUN names no simulator"
command -v "${SIM_RUN%% *}" > /dev/null || fail "simulator '${SIM_RUN%% *}' not found"
for input in "$NETLIST" "$CHAINS"; do
  [ -s "$input" ] || fail "missing input: $input"
done
[ -d "$CELL_MODELS" ] || fail "missing cell models: $CELL_MODELS"

rm -rf "$BUILD"
mkdir -p "$BUILD"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

python3 tests/scan/chain_table.py --chains "$CHAINS" --table "$BUILD/chains.hex" > "$BUILD/chains.log" \
  || fail "$(tail -3 "$BUILD/chains.log")"

# ----------------------------------------------------------------------------
# Netlist and models
# ----------------------------------------------------------------------------

# The kit models the RVT cells only; LVT and SLVT cells share their function.
# Taps, fill and decap cells have no pins and no model.
sed -E -e 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' -e '/^\s*[A-Za-z0-9_]+\s+\S+\s*\(\);\s*$/d' \
  "$NETLIST" > "$BUILD/netlist.v"

# Flip-flops come from cells.sv and the clock gate from the bench models, so
# the kit's sequential file stays out
{
  ls "$CELL_MODELS"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_201020.v
  echo tests/scan/cells.sv
  echo tb/models/ICGx1_ASAP7_75t_R.sv
  ls tb/models/fakeram*.sv
  echo "$BUILD/netlist.v"
  echo tests/scan/shift_tb.sv
} > "$BUILD/files.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The check loads, parks scan_en over two dead cycles and unloads; the
# second run records a steady shift for the IR drop in shift.
# shellcheck disable=SC2086
timeout 1800 $SIM_RUN -f "$BUILD/files.f" --top shift_tb --seed "$SEED" \
  +chains="$BUILD/chains.hex" +seed="$SEED" "$@" > "$BUILD/shift.log" 2>&1
status=$?
checked=$(date +%s)

# shellcheck disable=SC2086
timeout 1800 $SIM_RUN -f "$BUILD/files.f" --top shift_tb --seed "$SEED" \
  +chains="$BUILD/chains.hex" +seed="$SEED" +activity="$BUILD/shift.vcd" > "$BUILD/activity.log" 2>&1
activity_status=$?
recorded=$(date +%s)

grep -E "^(ERROR|shift:)" "$BUILD/shift.log" | head -30
grep -E "^(ERROR|activity:)" "$BUILD/activity.log" | head -5
echo "shift simulation: check $((checked - start)) s, activity $((recorded - checked)) s"
if [ $status -ne 0 ] || ! grep -q "^SHIFT PASS" "$BUILD/shift.log"; then
  fail "see $BUILD/shift.log"
fi
if [ $activity_status -ne 0 ] || ! grep -q "^SHIFT PASS" "$BUILD/activity.log" || [ ! -s "$BUILD/shift.vcd" ]; then
  fail "see $BUILD/activity.log"
fi
echo "shift simulation: PASS"
