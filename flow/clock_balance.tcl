# ----------------------------------------------------------------------------
# clock_balance.tcl : equal mean insertion of the group and fabric trees
# ----------------------------------------------------------------------------

# The tree builder balances each tree on its own. The four group trees must
# meet one core skew, and the fabric tree shifts with group 0, so a delay
# chain at the root of each early tree brings its mean arrival up to that of
# the latest tree.

proc clock_sinks {net} {
  global clock_cells clock_delay_cell
  set sinks {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[lsearch -exact $clock_cells $master] >= 0 || $master eq $clock_delay_cell || [string match ICG* $master]} {
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      } elseif {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [get_property $sink arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

set block [ord::get_db_block]
set balance_roots {}
foreach inst [$block getInsts] {
  if {![string match $clock_mux_pattern [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
      lappend balance_roots $inst [$iterm getNet]
    }
  }
}

# Latencies are compared in the functional mode, where the group trees carry
# core_clk from one port; the shift clocks' staggered edges would count
# otherwise. After the tree the wires are estimated from placement, after
# global routing from the routes, which see the far trunks' detours, and
# after detailed routing they are extracted.
if {![info exists balance_estimate]} {
  set balance_estimate -placement
}
proc balance_parasitics {} {
  global balance_estimate platform_dir
  if {$balance_estimate eq "extracted"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  } else {
    estimate_parasitics $balance_estimate
  }
}
set_case_analysis 0 [get_ports test_mode]
balance_parasitics

set means {}
set target 0.0
foreach {mux net} $balance_roots {
  set sinks [clock_sinks $net]
  set mean  [mean_arrival $sinks]
  dict set means [$net getName] [list $mux $sinks $mean]
  set target [expr {max($target, $mean)}]
  puts [format "clock balance: %-28s sinks %5d mean %6.1f ps" [$net getName] [llength $sinks] $mean]
}

foreach {name entry} $means {
  lassign $entry mux sinks mean
  set box      [$mux getBBox]
  set location [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] \
                     [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]
  set added 0

  # On a routed design the cells go in together, by their measured step,
  # since the wires cannot be extracted again until they are placed and
  # routed
  if {$balance_estimate eq "extracted"} {
    if {$target - $mean > $clock_balance_step} {
      set added [expr {int(round(($target - $mean) / $clock_delay_step))}]
    }
    for {set cell 0} {$cell < $added} {incr cell} {
      set root [[$mux findITerm Y] getNet]
      insert_buffer -buffer_cell $clock_delay_cell -net [$root getName] -location $location \
        -buffer_name clock_balance -net_name clock_balance
    }
    puts [format "clock balance: %-28s delay cells %2d mean %6.1f ps (target %.1f)" $name $added $mean $target]
    continue
  }

  while {$target - $mean > $clock_balance_step} {
    set root [[$mux findITerm Y] getNet]
    insert_buffer -buffer_cell $clock_delay_cell -net [$root getName] -location $location \
      -buffer_name clock_balance -net_name clock_balance
    incr added
    balance_parasitics
    set mean [mean_arrival $sinks]
  }
  puts [format "clock balance: %-28s delay cells %2d mean %6.1f ps (target %.1f)" $name $added $mean $target]
}

unset_case_analysis [get_ports test_mode]
