# ----------------------------------------------------------------------------
# cts.tcl : group and fabric clock trees, setup and hold repair
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set flow_corners {SS FF}
source $flow_dir/load.tcl

read_db $::env(PLACED_ODB)
read_sdc $::env(SDC_FILE)
read_sdc $::env(TEST_SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $place_threads

set_wire_rc -clock -layer $clock_trunk_layer
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The trees start at the group and fabric muxes in the clock corner. The
# clock gates stay as synthesized, since copies of them cannot be paired
# with the RTL's gates in the equivalence proof.
# The clock ports and their port buffers sit beside the muxes. These short
# nets get no tree, so that the functional and the shift clock reach every
# mux alike and one balance after the muxes holds in both modes.
set port_nets {}
foreach port $clock_ports {
  set net [get_nets -of_objects [get_ports $port]]
  lappend port_nets [get_full_name $net]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    lappend port_nets [get_full_name [get_nets -of_objects $output]]
  }
}
set_cts_config -skip_nets $port_nets

create_ndr -name clock_trunk -width "$clock_trunk_layers *2" -spacing "$clock_trunk_layers *2"

clock_tree_synthesis \
  -root_buf $clock_root_cell \
  -tree_buf $clock_tree_cell \
  -buf_list $clock_cells \
  -apply_ndr root_only \
  {*}[hook_clock_tree_options $clock_max_skew]

# The trunk, every net between tree cells above the leaf clusters, gets
# double width and spacing.
set trunk_nets 0
foreach net [get_nets -hierarchical *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set driver_inst [get_cells -of_objects $driver]
  set driver_cell [get_property $driver_inst ref_name]
  if {[lsearch -exact $clock_cells $driver_cell] < 0 && ![string match $clock_mux_pattern [get_full_name $driver_inst]]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set tree_loads 0
  foreach load $loads {
    if {[lsearch -exact $clock_cells [get_property [get_cells -of_objects $load] ref_name]] >= 0} {
      incr tree_loads
    }
  }
  if {$tree_loads > 0 && $tree_loads == [llength $loads]} {
    assign_ndr -ndr clock_trunk -net [get_full_name $net]
    incr trunk_nets
  }
}
puts "clock trunk nets: $trunk_nets"

set_propagated_clock [all_clocks]
source $flow_dir/clock_balance.tcl

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(TEST_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------------

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(RESULTS)/sse.def
write_db  $::env(RESULTS)/sse.odb
