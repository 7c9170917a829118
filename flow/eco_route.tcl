# ----------------------------------------------------------------------------
# eco_route.tcl : routed repair of the ECO on the spliced wiring
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set flow_corners {SS FF}
source $flow_dir/load.tcl

read_def $::env(ROUTED_DEF)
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

# The wiring comes from eco_held_route.tcl and def_splice.py: the start's
# wires as they were, and the changed nets routed around them
write_db $::env(RESULTS)/sse_unrepaired.odb

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Every cell of the start stays as it is, locked and dont_touch, and so does
# every net that no new cell touches; repair sizes, buffers and places only
# the ECO's own cells on their own nets. Without the nets, a hold slack just
# under the margin on one endpoint of the start drew 1,595 buffers into the
# start's nets.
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
set_dont_touch [get_nets *]
foreach name [dict keys $added] {
  unset_dont_touch [get_cells $name]
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
}

hook_repair_routed $hold_margin $platform_dir/rcx_patterns.rules $::env(RESULTS)/drc.rpt $route_iterations

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# The start's own dont_touch marks, which the spliced layout has lost
set marked_file [open $::env(DONT_TOUCH_CELLS)]
foreach name [split [read $marked_file] "\n"] {
  if {$name ne ""} {
    [$block findInst $name] setDoNotTouch 1
  }
}
close $marked_file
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
