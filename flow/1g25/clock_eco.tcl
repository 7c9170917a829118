# ----------------------------------------------------------------------------
# clock_eco.tcl : gated clock trees moved into the core's window, as an ECO
# ----------------------------------------------------------------------------

# On the routed grade (run g06), the route stage's own evening out of the
# trees left the crossbar's gated trees up to 78 ps apart, and no round of
# the router's tree repair gained skew without losing setup. This stage moves
# whole gated trees instead. It is not part of the release's flow: one round
# brought the spread from 78.6 to 66.8 ps and a second made it worse, because
# a moved gate loads its new net and a delay cell adds more than its own
# delay. A tree whose latest sink lies beyond the window takes its
# gate's clock from the input of the buffer that drives it, which removes
# that buffer's delay, and a tree whose earliest sink lies before the window
# gets delay cells ahead of its gate. The window starts at the earliest
# sink of the ungated trees and is window_width wide.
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
hook_extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_thread_count $place_threads

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Window and delay cell, in ps
set window_width 56.0

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Functional clock arrivals at SS on extracted wires; every scan flip-flop
# is a sink, keyed by the gate whose output clocks it, or none
proc sink_arrivals {} {
  global block
  # The extraction is read back for each corner, so that the arrivals are
  # the slow corner's, as at sign-off
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(RESULTS)/sse.spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $::env(RESULTS)/sse.spef
  }
  set_case_analysis 0 [get_ports test_mode]
  set gates {}
  foreach inst [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $inst ref_name]]} {
      dict set gates [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]]] [get_full_name $inst]
    }
  }
  set result {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $inst ref_name]]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set key none
    foreach {gate_net gate} $gates {
      if {$net eq $gate_net || [string match "*_$gate_net" $net]} {
        set key $gate
        break
      }
    }
    dict lappend result $key [arrival $pin]
  }
  unset_case_analysis [get_ports test_mode]
  return $result
}

proc ungated_range {arrivals} {
  set values [dict get $arrivals none]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set before [sink_arrivals]
lassign [ungated_range $before] window_low ungated_high
set window_high [expr {$window_low + $window_width}]
puts [format "clock eco: window %.1f to %.1f ps, ungated sinks to %.1f ps" $window_low $window_high $ungated_high]

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

set moved 0
set delayed 0
foreach {gate values} $before {
  if {$gate eq "none"} {
    continue
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set clock_pin [get_pins $gate/CLK]
  set clock_net [get_nets -of_objects $clock_pin]
  set driver_pin [get_pins -of_objects $clock_net -filter "direction == output"]
  set driver [get_cells -of_objects $driver_pin]
  set upper_net [get_nets -of_objects [get_pins [get_full_name $driver]/A]]
  set gain [expr {[arrival $clock_pin] - [arrival [get_pins [get_full_name $driver]/A]]}]

  set shift 0.0
  set up 0
  if {$high > $window_high} {
    set up 1
    set shift [expr {-$gain}]
  }
  set cells 0
  while {$low + $shift + $cells * $clock_delay_step < $window_low} {
    incr cells
  }
  if {$high + $shift + $cells * $clock_delay_step > $window_high && $up == 0 && $cells > 0} {
    puts [format "clock eco: %-48s %.1f to %.1f ps wider than the window, left" $gate $low $high]
    continue
  }
  if {!$up && $cells == 0} {
    continue
  }

  set gate_inst  [$block findInst $gate]
  set gate_iterm [$gate_inst findITerm CLK]
  if {$up} {
    set driver_inst [$block findInst [get_full_name $driver]]
    set lower_net   [$gate_iterm getNet]
    $gate_iterm disconnect
    $gate_iterm connect [$block findNet [get_full_name $upper_net]]
    # A buffer left without loads goes, with its net
    if {[llength [get_pins -of_objects [get_nets [$lower_net getName]] -filter "direction == input"]] == 0} {
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $lower_net
    }
    incr moved
  }
  lassign [$gate_iterm getAvgXY] found x y
  for {set cell 0} {$cell < $cells} {incr cell} {
    set name "clock_eco_[regsub -all {[^A-Za-z0-9]} $gate _]_$cell"
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $gate/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    incr delayed
  }
  puts [format "clock eco: %-48s %.1f to %.1f ps, %s%d delay cells, about %.1f to %.1f ps" $gate $low $high \
    [expr {$up ? "up a buffer, " : ""}] $cells \
    [expr {$low + $shift + $cells * $clock_delay_step}] [expr {$high + $shift + $cells * $clock_delay_step}]]
}
puts "clock eco: $moved gates moved up, $delayed delay cells"

# ----------------------------------------------------------------------------
# Legalize, route, repair
# ----------------------------------------------------------------------------

detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
detailed_route \
  -output_drc $::env(RESULTS)/drc.rpt \
  -bottom_routing_layer $route_layer_bottom \
  -top_routing_layer $signal_layer_top \
  -droute_end_iter $route_iterations

hook_repair_routed $hold_margin $platform_dir/rcx_patterns.rules $::env(RESULTS)/drc.rpt $route_iterations

set after [sink_arrivals]
set all {}
foreach {gate values} $after {
  lappend all {*}$values
}
puts [format "clock eco: sinks from %.1f to %.1f ps after the moves" [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]

write_db $::env(RESULTS)/sse.odb
