# ----------------------------------------------------------------------------
# pin_eco.tcl : release 1.0's pin positions on the grade's routed database
# ----------------------------------------------------------------------------

# The grade is a drop-in for release 1.0, so every signal pin must stand
# where release 1.0's does. The pin placer chooses slots within each window
# by the netlist and put 324 of the grade's pins a few tracks away. Placing
# them from the table at the floorplan instead (run g06) changed placement
# enough to leave the crossbar's gated clock trees 78 ps apart, so the pins
# are moved here, on the routed database, and only their nets are routed
# again. The clock trees stay as they are. The repair after that also sees
# scan_en's capture budget, which the earlier stages leave out.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set flow_corners {SS FF}
source $flow_dir/load.tcl

read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(TEST_SDC_FILE)
read_sdc $::env(ROUTED_TEST_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
hook_extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_thread_count $place_threads

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_boxes {} {
  global block
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set boxes [$bterm getName] $shapes
  }
  return $boxes
}

set before [pin_boxes]
global_route -start_incremental
source $flow_dir/pin_positions.tcl
set after [pin_boxes]

set moved 0
foreach {name shapes} $after {
  if {$shapes eq [dict get $before $name]} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr moved
}
puts "pin eco: $moved of [dict size $after] signal pins moved to release 1.0's positions"

global_route -end_incremental
detailed_route \
  -output_drc $::env(RESULTS)/drc.rpt \
  -bottom_routing_layer $route_layer_bottom \
  -top_routing_layer $signal_layer_top \
  -droute_end_iter $route_iterations

hook_repair_routed $hold_margin $platform_dir/rcx_patterns.rules $::env(RESULTS)/drc.rpt $route_iterations

write_db $::env(RESULTS)/sse.odb
