# ----------------------------------------------------------------------------
# check_layout.tcl : routed layout against the continuous-integration bars
# ----------------------------------------------------------------------------

# A miss fails the check unless signoff/pending lists its key. Keys are the
# project's own (no colon): layout_placement, layout_supply, layout_unrouted,
# layout_wiring, layout_drc, layout_setup_SS, layout_hold_FF and so on.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set flow_corners {SS FF}
source $flow_dir/load.tcl

read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(TEST_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(SPEF_FILE)

set pending {}
set pending_file [open signoff/pending]
foreach line [split [read $pending_file] "\n"] {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s} $line -> key]} {
    lappend pending $key
  }
}
close $pending_file

set results {}
proc judge {key figure missed} {
  global results pending
  if {!$missed} {
    set verdict pass
  } elseif {[lsearch -exact $pending $key] >= 0} {
    set verdict pending
  } else {
    set verdict FAIL
  }
  lappend results [list $key $figure $verdict]
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------

set placement_faults 0
if {[catch {check_placement -verbose} message]} {
  puts $message
  set placement_faults 1
}

set core [$block getCoreArea]
set macro_faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr macro_faults
  }
  if {[$inst getOrient] ni {R0 MY}} {
    incr macro_faults
  }
}
judge layout_placement "placement faults $placement_faults, macro faults $macro_faults" \
  [expr {$placement_faults + $macro_faults > 0}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set supply_faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr supply_faults
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts $message
    incr supply_faults
  }
}
judge layout_supply "unconnected supply pins and grid faults $supply_faults" [expr {$supply_faults > 0}]

# ----------------------------------------------------------------------------
# Wiring and rules
# ----------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
judge layout_unrouted "unrouted nets $unrouted" [expr {$unrouted > 0}]

set wiring_faults [hook_wiring_faults]
judge layout_wiring "wiring faults $wiring_faults" [expr {$wiring_faults > 0}]

set drc_report $::env(RESULTS)/drc_check.rpt
hook_route_check $drc_report
set drc_file [open $drc_report]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
judge layout_drc "router rule violations $drc_count" [expr {$drc_count > 0}]

# ----------------------------------------------------------------------------
# Slack on extracted wires
# ----------------------------------------------------------------------------

foreach {kind path_delay} {setup max hold min} {
  foreach corner $flow_corners {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $kind path at corner $corner"
    }
    set slack 1e9
    foreach path $paths {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    judge layout_${kind}_$corner [format "worst %s slack %.1f ps" $kind $slack] [expr {$slack < 0}]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
foreach result $results {
  lassign $result key figure verdict
  puts [format "%-22s %-8s %s" $key $verdict $figure]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
if {$failed} {
  puts "FAIL"
  exit 1
}
puts "PASS"
