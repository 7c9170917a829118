# ----------------------------------------------------------------------------
# finish.tcl : checks, parasitics and final views of the ECO
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set flow_corners {SS FF}
source $flow_dir/load.tcl

# The spliced layout holds release 2.0's fillers, so none are placed here
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(TEST_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $place_threads

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells against the start
# ----------------------------------------------------------------------------

# Every cell keeps release 2.0's master, place and orientation; the start's
# cells are read from its DEF
set def_orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
set start [dict create]
set def_file [open $::env(START_DEF)]
set in_components 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
    continue
  }
  if {[regexp {^END COMPONENTS} $line]} {
    break
  }
  if {$in_components && [regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
    dict set start [string map {\\ {}} $name] [list $master $x $y [dict get $def_orients $orient]]
  }
}
close $def_file
if {[dict size $start] == 0} {
  error "eco finish: no placed component read from $::env(START_DEF)"
}

set added 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $start $name]} {
    incr added
    puts "eco finish: cell $name is not in the start"
    continue
  }
  lassign [dict get $start $name] master x y orient
  lassign [$inst getLocation] inst_x inst_y
  if {[[$inst getMaster] getName] ne $master || $inst_x != $x || $inst_y != $y || [$inst getOrient] ne $orient} {
    incr changed_cells
    puts "eco finish: cell $name differs from the start"
  }
  dict unset start $name
}
puts "eco finish: $added cells added, [dict size $start] removed, $changed_cells moved or resized"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Rings of wire that the router leaves are opened before the checks
hook_mend_wiring

source $flow_dir/supply.tcl
check_placement

set wiring_faults [hook_wiring_faults]
puts "wiring faults: $wiring_faults"

hook_route_check $::env(RESULTS)/drc.rpt
set unrouted 0
foreach net [$block getNets] {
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
