# ----------------------------------------------------------------------------
# m1_equiv.sh : eqcheck proof of a layout against its new netlist
# ----------------------------------------------------------------------------

set -euo pipefail

golden=$1
candidate=$2
run_dir=$3
threads=$4
scope=${5:-all}

top=sse
budget_s=${EQUIV_BUDGET_S:-1800}
clocks=(clk hclk shift_clk0 shift_clk1 shift_clk2 shift_clk3)
macros=(fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_256x256)

# Libraries
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=($lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
for vt in RVT LVT SLVT; do
  libs+=($lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
         $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
         $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
         $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz)
done
for macro in "${macros[@]}"; do
  libs+=($lib_dir/$macro.lib)
done

# Working folder
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
for file in "$golden" "$candidate"; do
  [[ -s $file ]] || { echo "equivalence: missing input $file"; exit 5; }
done
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in" "$run_dir"/{equiv.log,report.json,difference.vcd,failing.txt}
mkdir -p "$run_dir/in"
cp "$golden" "$run_dir/in/golden.v"
cp "$candidate" "$run_dir/in/candidate.v"

# In functional scope the test inputs are held and the scan outputs, which
# the stitched chains drive, become internal wires of both netlists
constants=""
if [[ $scope == functional ]]; then
  constants="constants:           {test_mode: 0, scan_en: 0}"
  for file in "$run_dir/in/golden.v" "$run_dir/in/candidate.v"; do
    python3 - "$file" <<'EOF'
import re
import sys
path = sys.argv[1]
text = open(path).read()
end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:end])
body, count = re.subn(r"\boutput\s+\[31:0\]\s+scan_out\s*;", "wire [31:0] scan_out;", text[end:], count=1)
if count != 1:
    sys.exit(f"equivalence: no scan_out output in {path}")
open(path, "w").write(header + body)
EOF
  done
fi

# Job
join_quoted() {
  local IFS=,
  local items=("${@/#/\'}")
  echo "[${items[*]/%/\'}]"
}

# The registers are free: release 2.0's unused spare flip-flops, which the
# new netlist lacks, feed the scan inputs of their chain neighbours, which a
# paired proof compares even with scan_en held low. The used spares carry
# their registers' names (scripts/rename_spares.py) as a guide.
cat > "$run_dir/job.yaml" <<EOF
input_paths:         ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files:       $(join_quoted "${libs[@]}")
mode:                replace
clock:               $(join_quoted "${clocks[@]}")
control_rule:        off
$constants
threads:             $threads
budget_wall_s:       $budget_s
report_json:         'report.json'
log_file:            'equiv.log'
trace_vcd:           'difference.vcd'
EOF

# Proof
# A difference also lists the points that differ in failing.txt, one a
# line, as the checker names them. The checker ends with 2 rather than 1
# where a register was added or removed, and still names the points.
cd "$run_dir"
status=0
timeout --kill-after=60 $((budget_s + 600)) eqcheck --config job.yaml || status=$?
[[ $status -ge 124 ]] && status=2
if [[ $status -le 2 && $status -ge 1 && -s report.json ]]; then
  python3 - <<'EOF'
import json
import re
report = json.load(open("report.json"))
points = set()
for entry in report.get("comparison", {}).get("differences", []) + report.get("diagnosis", {}).get("failing", []):
    point = entry.get("candidate") or entry.get("golden") if isinstance(entry, dict) else entry
    if point:
        points.add(point)
# An inconclusive verdict may name its point in the reason alone
for reason in report.get("reasons", []):
    points.update(re.findall(r"(\S+:data) differs", reason.get("detail", "")))
for line in open("equiv.log", errors="replace"):
    if "Verdict:" in line:
        points.update(re.findall(r"(\S+:data) differs", line))
with open("failing.txt", "w") as handle:
    handle.write("".join(f"{point}\n" for point in sorted(points)))
print(f"equivalence: {len(points)} points differ")
EOF
fi
exit $status
