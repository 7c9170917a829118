# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route and routed repair of the ECO
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set flow_corners {SS FF}
source $flow_dir/load.tcl

read_db $::env(EDIT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(TEST_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
hook_extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_thread_count $place_threads

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $::env(RESULTS)/drc.rpt \
  -bottom_routing_layer $route_layer_bottom \
  -top_routing_layer $signal_layer_top \
  -droute_end_iter $route_iterations

write_db $::env(RESULTS)/sse_unrepaired.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Every cell of the start stays as it is, locked and dont_touch; repair
# sizes, buffers and places only the ECO's own cells
set added [dict create]
set added_file [open $::env(ADDED_CELLS)]
foreach name [split [read $added_file] "\n"] {
  if {$name ne ""} {
    dict set added $name 1
  }
}
close $added_file

set start_status [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $added $name]} {
    dict set start_status $name [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
    $inst setPlacementStatus LOCKED
  }
}
set_dont_touch [get_cells *]
foreach name [dict keys $added] {
  unset_dont_touch [get_cells $name]
}

hook_repair_routed $hold_margin $platform_dir/rcx_patterns.rules $::env(RESULTS)/drc.rpt $route_iterations

unset_dont_touch [get_cells *]
set kept 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $start_status $name]} {
    lassign [dict get $start_status $name] status location master
    $inst setPlacementStatus $status
    incr kept
    if {[$inst getLocation] ne $location} {
      incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }
}
puts "eco route: [expr {[dict size $start_status] - $kept}] cells of the start removed, $moved moved, $resized resized by repair"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS)/sse.odb
