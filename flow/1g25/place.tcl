# ----------------------------------------------------------------------------
# place.tcl : the grade's placement with spare cells
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl

read_def $::env(FLOORPLAN_DEF)
read_sdc $::env(SDC_FILE)
read_sdc $::env(TEST_SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $place_threads

# Clock wires are estimated on M7, where the trunk will run
set_wire_rc -clock -layer M7

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source $flow_dir/spares.tcl

# ----------------------------------------------------------------------------
# Scan groups and chains
# ----------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

# The spare flip-flops are held only now that the stitcher has wired them,
# since the pins of a held cell cannot be connected again (ODB-0370)
foreach flop $spares::flops {
  $flop setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Every port gets its own buffer, so that the outside sees one known pin
buffer_ports

# buffer_ports leaves the clock inputs alone. Each clock port gets one clock
# buffer beside its pin, ahead of the muxes that it feeds, in every mode.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set pin   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $clock_port_cell -location [list $x $y] \
    -buffer_name ${port}_port -net_name ${port}_port
}

# Repair keeps every port buffer as it is, since setup repair took one out
# where it found the port's load light
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "port buffers: $port_buffers held"

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(RESULTS)/sse.def
write_db  $::env(RESULTS)/sse.odb
