# ----------------------------------------------------------------------------
# finish.tcl : fillers, wiring checks, parasitics and final views
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set flow_corners {SS FF}
source $flow_dir/load.tcl

read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(TEST_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $place_threads

# ----------------------------------------------------------------------------
# Fillers and checks
# ----------------------------------------------------------------------------

# Rings of wire that the router leaves are opened before the checks
hook_mend_wiring

filler_placement $filler_cells
source $flow_dir/supply.tcl
check_placement

set wiring_faults [hook_wiring_faults]
puts "wiring faults: $wiring_faults"

hook_route_check $::env(RESULTS)/drc.rpt
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "unrouted nets: $unrouted"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_def     $::env(RESULTS)/sse.def
write_db      $::env(RESULTS)/sse.odb
write_verilog $::env(RESULTS)/sse.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/sse.spef
read_spef  $::env(RESULTS)/sse.spef

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
