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
PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
CELL_MODELS=$PLATFORM/verilog/stdcell
CELL_LEFS=$(printf "$PLATFORM/lef/%s.lef " asap7sc7p5t_28_{R,L,SL}_1x_220121a \
  fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_256x256)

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
for lef in $CELL_LEFS; do
  [ -s "$lef" ] || fail "missing cell view: $lef"
done

rm -rf "$BUILD"
mkdir -p "$BUILD"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

python3 tests/scan/chain_table.py --chains "$CHAINS" --table "$BUILD/chains.hex" > "$BUILD/chains.log" \
  || fail "$(tail -3 "$BUILD/chains.log")"

# Functional outputs traced to their registers, and functional inputs to the
# D pins they reach
# shellcheck disable=SC2086
python3 tests/scan/port_table.py --netlist "$NETLIST" --chains "$CHAINS" --lef $CELL_LEFS \
  --table "$BUILD/outputs.txt" > "$BUILD/ports.log" || fail "$(tail -12 "$BUILD/ports.log")"
grep "^port table:" "$BUILD/ports.log"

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

# Each check run loads, parks scan_en over two dead cycles, strobes the
# functional outputs and unloads. The first drives the functional inputs at
# random and carries the shift multicycle assertions, the second holds them
# steady. The activity run records a steady shift for the IR drop in shift,
# with steady inputs as a test controller gives them.
tables=(+chains="$BUILD/chains.hex" +outputs="$BUILD/outputs.txt" +seed="$SEED")
failed=""

simulate() {
  local name=$1
  shift
  local began
  began=$(date +%s)
  # shellcheck disable=SC2086
  timeout 1800 $SIM_RUN -f "$BUILD/files.f" --top shift_tb --seed "$SEED" "${tables[@]}" "$@" \
    > "$BUILD/$name.log" 2>&1
  local status=$?
  grep -E "^(ERROR|shift:|check |activity:)" "$BUILD/$name.log" | head -30 | sed "s/^/$name: /"
  echo "$name: $(($(date +%s) - began)) s, exit $status"
  if [ $status -ne 0 ] || ! grep -q "^SHIFT PASS" "$BUILD/$name.log"; then
    failed="$failed $name"
  fi
}

simulate random "$@"
for check in inputs_ignored outputs_strobe outputs_loaded; do
  grep -q "^check $check: PASS" "$BUILD/random.log" || failed="$failed $check"
done

simulate steady +steady_inputs "$@"
simulate activity +steady_inputs +activity="$BUILD/shift.vcd"
[ -s "$BUILD/shift.vcd" ] || failed="$failed activity-file"

echo "shift simulation: $(($(date +%s) - start)) s in all"
[ -z "$failed" ] || fail "failed:$failed, see $BUILD/*.log"
echo "shift simulation: PASS"
