# ----------------------------------------------------------------------------
# equiv.sh : eqcheck proof of a netlist against the RTL
# ----------------------------------------------------------------------------

set -euo pipefail

netlist=$1
run_dir=$2
stages_dir=$3
threads=$4
rtl_files=("${@:5}")

top=sse
budget_s=${EQUIV_BUDGET_S:-1800}
clocks=(clk hclk shift_clk0 shift_clk1 shift_clk2 shift_clk3)
scan_outputs=(scan_out)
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
for file in "$netlist" "$stages_dir/ladder.txt" "${rtl_files[@]}"; do
  [[ -s $file ]] || { echo "equivalence: missing input $file"; exit 5; }
done
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in" "$run_dir"/{equiv.log,report.json,difference.vcd}
mkdir -p "$run_dir/in"
cp -r "$(realpath "$stages_dir")" "$run_dir/in/stages"

# Reference
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
box_args=()
for macro in "${macros[@]}"; do
  box_args+=(--blackbox "$macro")
done
remove_args=()
for port in "${scan_outputs[@]}"; do
  remove_args+=(--remove-port "$port")
done

gatesyn ref --top $top "${lib_args[@]}" "${box_args[@]}" "${remove_args[@]}" \
  --threads "$threads" --findings "$run_dir/in/ref.findings" \
  -o "$run_dir/in/ref.v" "${rtl_files[@]}" > "$run_dir/ref.log" 2>&1 \
  || { tail -20 "$run_dir/ref.log"; exit 4; }

# Netlist without scan outputs
# Each scan output becomes an internal wire of the same width, so that the
# netlist itself is compared as written, tie cells included.
awk -v top=$top -v ports="${scan_outputs[*]}" '
  BEGIN {
    split(ports, names, " ")
    for (i in names) removed[names[i]] = 1
  }
  $0 ~ "^module " top "[ (]" { in_top = 1; in_header = 1 }
  /^endmodule/ { in_top = 0 }
  in_header {
    header = header $0 "\n"
    if ($0 !~ /\);/) next
    in_header = 0
    match(header, /\(/)
    head = substr(header, 1, RSTART)
    body = substr(header, RSTART + 1)
    sub(/\);[ \t\n]*$/, "", body)
    count = split(body, items, ",")
    kept = ""
    for (i = 1; i <= count; i++) {
      name = items[i]
      gsub(/[ \t\n]/, "", name)
      if (name in removed) continue
      kept = kept (kept == "" ? "" : ",\n    ") name
    }
    print head kept ");"
    next
  }
  in_top && /^[ \t]*output[ \t]/ {
    name = $NF
    sub(/;$/, "", name)
    if (name in removed) sub(/output/, "wire")
  }
  { print }
' "$netlist" > "$run_dir/in/netlist.v"

for port in "${scan_outputs[@]}"; do
  if grep -Eq "^\s*output\b.*\b$port\b" "$run_dir/in/netlist.v"; then
    echo "equivalence: scan output $port still in the netlist copy"
    exit 3
  fi
done

# Job
join_quoted() {
  local IFS=,
  local items=("${@/#/\'}")
  echo "[${items[*]/%/\'}]"
}

# The RTL holds x values (ref.findings: a constant and a memory read) that
# synthesis fills as it likes, so golden_x lets each take any value.
cat > "$run_dir/job.yaml" <<EOF
input_paths:         ['in/ref.v', 'in/netlist.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files:       $(join_quoted "${libs[@]}")
mode:                replace
golden_x:            dont_care
coarse_cells:        true
clock:               $(join_quoted "${clocks[@]}")
control_rule:        off
constants:           {test_mode: 0, scan_en: 0}
hints:               ['in/stages']
threads:             $threads
budget_wall_s:       $budget_s
report_json:         'report.json'
log_file:            'equiv.log'
trace_vcd:           'difference.vcd'
EOF

# Proof
# The budget is the checker's own; the time-out only catches a run that
# overshoots it by far, and ends as no answer.
cd "$run_dir"
timeout --kill-after=60 $((budget_s + 600)) eqcheck --config job.yaml \
  || { status=$?; [[ $status -ge 124 ]] && status=2; exit $status; }
