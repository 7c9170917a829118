# ----------------------------------------------------------------------------
# report_timing.tcl : placed timing of one mode at one corner
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)

# Libraries of the corner; the SRAMs have one typical view for both
set corner_libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
  lappend corner_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  lappend corner_libs $lib_dir/$macro.lib
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
foreach lib $corner_libs {
  read_liberty $lib
}

read_def $::env(DEF_FILE)
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M7
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts "timing mode $mode corner $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
