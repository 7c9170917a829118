#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_xcheck_netlist.sh : four-state control-output check on a layout netlist
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

# SIM_RUN is the four-state simulator's compile-and-run command (tools/)
SIM_RUN=${SIM_RUN:-}
NETLIST=${NETLIST:-build/sse/final/sse.v}
BUILD=${BUILD:-build/xcheck_netlist}
SEED=${SEED:-1}
PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
CELL_MODELS=$PLATFORM/verilog/stdcell

fail() {
  echo "xcheck FAILED: $1"
  exit 1
}

[ -n "$SIM_RUN" ] || fail "SIM_RUN names no simulator"
command -v "${SIM_RUN%% *}" > /dev/null || fail "simulator '${SIM_RUN%% *}' not found"
[ -s "$NETLIST" ] || fail "missing netlist: $NETLIST"
for model in "$CELL_MODELS"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_201020.v tests/scan/cells.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram{_256x128,_256x64,7_2048x39,7_256x256}.sv; do
  [ -s "$model" ] || fail "missing model: $model"
done

# ----------------------------------------------------------------------------
# Netlist and models
# ----------------------------------------------------------------------------

mkdir -p "$BUILD"
rm -f "$BUILD/netlist.v" "$BUILD/files.f" "$BUILD/xcheck.log"

# The kit models the RVT cells only; LVT and SLVT cells share their function.
# Taps, fill and decap cells have no pins and no model.
sed -E -e 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' -e '/^\s*[A-Za-z0-9_]+\s+\S+\s*\(\);\s*$/d' \
  "$NETLIST" > "$BUILD/netlist.v" || fail "netlist copy failed"

# Flip-flops and clock gates as in the shift simulation
{
  ls "$CELL_MODELS"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_201020.v
  echo tests/scan/cells.sv
  echo tb/models/ICGx1_ASAP7_75t_R.sv
  ls tb/models/fakeram*.sv
  echo "$BUILD/netlist.v"
  echo tb/sse_tb_ahb.sv
  echo tests/xcheck/sse_xcheck_netlist_tb.sv
} > "$BUILD/files.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

log="$BUILD/xcheck.log"
start=$(date +%s)
# shellcheck disable=SC2086
timeout 600 $SIM_RUN -f "$BUILD/files.f" --top sse_xcheck_netlist_tb --seed "$SEED" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^(MISS|xcheck|after|over)" "$log"
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$log"; then
  tail -5 "$log"
  fail "exit status $status after $seconds s on $NETLIST, see $log"
fi
echo "xcheck passed on $NETLIST in $seconds s"
