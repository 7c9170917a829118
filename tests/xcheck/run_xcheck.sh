#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_xcheck.sh : four-state run of the control-output check
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

# SIM_RUN is the four-state simulator's compile-and-run command (tools/)
SIM_RUN=${SIM_RUN:-}
BUILD=${BUILD:-build/xcheck}
RTL_DIR=${RTL_DIR:-rtl}
SEED=${SEED:-1}

fail() {
  echo "xcheck FAILED: $1"
  exit 1
}

[ -n "$SIM_RUN" ] || fail "SIM_RUN names no simulator"
command -v "${SIM_RUN%% *}" > /dev/null || fail "simulator '${SIM_RUN%% *}' not found"

# ----------------------------------------------------------------------------
# Sources: the design's files, the cell and macro models, the bench
# ----------------------------------------------------------------------------

mkdir -p "$BUILD"
python3 - "$RTL_DIR" > "$BUILD/files.f" <<'PY' || fail "design.json unreadable"
import json, sys
design = json.load(open("design.json"))
for name in design["files"]:
    print(name.replace("rtl/", sys.argv[1] + "/", 1))
PY
ls tb/models/*.sv >> "$BUILD/files.f"
echo tb/sse_tb_ahb.sv >> "$BUILD/files.f"
echo tests/xcheck/sse_xcheck_tb.sv >> "$BUILD/files.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

log="$BUILD/xcheck.log"
start=$(date +%s)
# shellcheck disable=SC2086
timeout 600 $SIM_RUN -f "$BUILD/files.f" --top sse_xcheck_tb --seed "$SEED" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^(MISS|xcheck|after|over)" "$log"
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$log"; then
  tail -5 "$log"
  fail "exit status $status after $seconds s, see $log"
fi
echo "xcheck passed in $seconds s"
