# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing, antennas, routed repair
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set flow_corners {SS FF}
source $flow_dir/load.tcl

read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(TEST_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
hook_extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_thread_count $place_threads

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $::env(RESULTS)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The far trees' trunks come out later on their routes than the placement
# estimate had them, so the tree means are matched again on the routes
set balance_estimate -global_routing
source $flow_dir/clock_balance.tcl
estimate_parasitics -global_routing

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS)/sse_global.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $::env(RESULTS)/drc.rpt \
  -bottom_routing_layer $route_layer_bottom \
  -top_routing_layer $signal_layer_top \
  -droute_end_iter $route_iterations

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

hook_repair_routed $hold_margin $platform_dir/rcx_patterns.rules $::env(RESULTS)/drc.rpt $route_iterations

# ----------------------------------------------------------------------------
# Routed clock trees
# ----------------------------------------------------------------------------

# The gated crossbar branches spread over half the die and come out later on
# their routes than any estimate had them, which sets the core skew. The
# trees are evened out on extracted wires, and hold is repaired again after.
hook_even_routed_clocks $routed_clock_skew $platform_dir/rcx_patterns.rules $::env(RESULTS)/drc.rpt $route_iterations

# The fabric tree is a clock of its own, so its mean is matched to the group
# trees' again on the extracted routes, with delay cells at its mux
set balance_estimate extracted
source $flow_dir/clock_balance.tcl
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
detailed_route \
  -output_drc $::env(RESULTS)/drc.rpt \
  -bottom_routing_layer $route_layer_bottom \
  -top_routing_layer $signal_layer_top \
  -droute_end_iter $route_iterations

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set_case_analysis 0 [get_ports test_mode]
foreach {name entry} $means {
  lassign $entry mux sinks
  puts [format "clock balance: %-28s routed mean %6.1f ps" $name [mean_arrival $sinks]]
}
unset_case_analysis [get_ports test_mode]

hook_repair_routed $hold_margin $platform_dir/rcx_patterns.rules $::env(RESULTS)/drc.rpt $route_iterations

write_db $::env(RESULTS)/sse.odb
