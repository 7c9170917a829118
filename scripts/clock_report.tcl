# ----------------------------------------------------------------------------
# clock_report.tcl : clock skew, insertion and shift group arrivals
# ----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "error: $message"
  puts FAIL
  exit 1
}

set mode       [env_or MODE func]
set corner     [env_or CORNER SS]
set def_file   [env_or DEF_FILE build/sse/final/sse.def]
set spef_file  [env_or SPEF_FILE build/signoff/full/parasitics/$corner.spef]
set chain_file [env_or CHAIN_FILE none]

# Limits in ps
set skew_limit       60.0
set insertion_limit  380.0
set fabric_limit     30.0
set group_skew_limit 60.0
set group_mean_limit 100.0

if {$mode ni {func shift}} {
  fail "MODE must be func or shift, not $mode"
}
if {$corner ni {SS FF}} {
  fail "CORNER must be SS or FF, not $corner"
}
# Parasitics may be "estimate" (from placement) and chains "none"
foreach {what path spare} [list layout $def_file - parasitics $spef_file estimate chains $chain_file none] {
  if {$path ne $spare && ![file readable $path]} {
    fail "no $what file at $path"
  }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_def $def_file

read_sdc $script_dir/../constraints/$mode.sdc
set_propagated_clock [all_clocks]

if {$spef_file eq "estimate"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_trunk_layer
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}

# ----------------------------------------------------------------------------
# Clock sinks by root
# ----------------------------------------------------------------------------

# Every flip-flop and SRAM clock pin, by full name
set sink_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set sink_pins [get_full_name $pin] $pin
}

# The roots are the group and fabric muxes, reached from the shift clock
# ports through any buffers, so that copies the tree builder makes of a mux
# count too. The muxes that also take hclk drive the fabric, which shifts
# in group 0.
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on port $port"
  }
  return [get_nets [[$bterm getNet] getName]]
}

# Mux input pins reached from a net through buffers and inverters
proc mux_pins_from {net} {
  set reached {}
  set queue [list $net]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref  [get_property $cell ref_name]
      if {[string match AO22* $ref]} {
        lappend reached $pin
      } elseif {[string match BUF* $ref] || [string match INV* $ref]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [get_nets -of_objects $output]
        }
      }
    }
  }
  return $reached
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

set fabric_muxes {}
foreach pin [mux_pins_from [port_net hclk]] {
  lappend fabric_muxes [get_full_name [get_cells -of_objects $pin]]
}

set roots      {}
set shift_pins {}
for {set group 0} {$group < 4} {incr group} {
  foreach pin [mux_pins_from [port_net shift_clk$group]] {
    set cell [get_cells -of_objects $pin]
    set root [expr {[get_full_name $cell] in $fabric_muxes ? "fabric" : $group}]
    lappend roots $root [output_net $cell]
    lappend shift_pins $pin
  }
}
set found_roots [lsort -unique [dict keys [dict create {*}$roots]]]
foreach name {0 1 2 3 fabric} {
  if {$name ni $found_roots} {
    fail "no clock mux found for group $name"
  }
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every gated flip-flop without an arrival in shift mode. Hold
# the mux selects in place of the test_mode port: the same clocks reach the
# trees, and the gates' test enables stay free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  foreach pin $shift_pins {
    set cell    [get_cells -of_objects $pin]
    set name    [get_property $pin lib_pin_name]
    if {![regexp {^([AB])1$} $name -> pair]} {
      fail "shift clock reaches [get_full_name $cell] on $name, not a data input"
    }
    set partner ${pair}2
    foreach other [get_pins -of_objects $cell -filter "direction == input"] {
      set other_name [get_property $other lib_pin_name]
      if {$other_name eq $partner} {
        set_case_analysis 1 $other
      } elseif {[string index $other_name 0] ne [string index $name 0]} {
        set_case_analysis 0 $other
      }
    }
  }
}

# Walk each root's network down through buffers, inverters, clock gates and
# mux copies; anything else on a clock net is listed as a non-clock load.
set root_of   [dict create]
set foreign   [dict create]
set clash     {}
set passable  {BUF* INV* HB* ICG* AO22*}
foreach {root net} $roots {
  set queue [list $net]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set pin_name [get_full_name $pin]
      if {[dict exists $sink_pins $pin_name]} {
        if {[dict exists $root_of $pin_name] && [dict get $root_of $pin_name] ne $root} {
          lappend clash $pin_name
        }
        dict set root_of $pin_name $root
        continue
      }
      set cell [get_cells -of_objects $pin]
      set ref  [get_property $cell ref_name]
      set through 0
      foreach pattern $passable {
        if {[string match $pattern $ref]} {
          set through 1
        }
      }
      if {!$through} {
        dict set foreign $pin_name $ref
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend queue $next
        }
      }
    }
  }
}

set unreached [dict size $sink_pins]
foreach pin_name [dict keys $sink_pins] {
  if {[dict exists $root_of $pin_name]} {
    incr unreached -1
  }
}

# ----------------------------------------------------------------------------
# Latency at every sink
# ----------------------------------------------------------------------------

# Latency is the rising clock arrival at the pin, late and derated as the
# SDC sets, less the arrival at the clock's source port.
set clock_of [dict create]
set twice    {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  set source_arrival [get_property $source arrival_max_rise]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set pin_name [get_full_name $pin]
    if {[dict exists $clock_of $pin_name]} {
      lappend twice $pin_name
    }
    dict set clock_of $pin_name [list [get_name $clock] $source_arrival]
  }
}

set sram_cells [dict create]
set latencies  [dict create]
set unclocked  $twice
dict for {pin_name root} $root_of {
  if {![dict exists $clock_of $pin_name]} {
    lappend unclocked $pin_name
    continue
  }
  set pin  [dict get $sink_pins $pin_name]
  set cell [get_cells -of_objects $pin]
  set kind flop
  if {[get_property $cell ref_name] in $macro_masters} {
    set kind sram
    dict set sram_cells [get_full_name $cell] $pin_name
  }
  set arrival [get_property $pin arrival_max_rise]
  if {!($arrival > -1e9 && $arrival < 1e9)} {
    lappend unclocked $pin_name
    continue
  }
  set source_arrival [lindex [dict get $clock_of $pin_name] 1]
  dict set latencies $pin_name [list $root $kind [expr {$arrival - $source_arrival}]]
}

proc stats {values} {
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high]
}

proc select {latencies roots kinds} {
  set values {}
  dict for {pin_name entry} $latencies {
    lassign $entry root kind value
    if {$root in $roots && $kind in $kinds} {
      lappend values $value
    }
  }
  return $values
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "mode            $mode"
puts "corner          $corner"
puts "layout          $def_file"
puts "parasitics      $spef_file"
puts "chains          $chain_file"
puts "latency         rising arrival at the clock pin less the source port's, late, with the SDC derates"
puts ""
puts [format "%-14s %6s %9s %9s %9s %9s" sinks count min_ps mean_ps max_ps spread_ps]
foreach {label roots kinds} {
  "group 0"      {0}         {flop}
  "group 1"      {1}         {flop}
  "group 2"      {2}         {flop}
  "group 3"      {3}         {flop}
  "fabric"       {fabric}    {flop}
  "core flops"   {0 1 2 3}   {flop}
  "SRAMs"        {0 1 2 3 fabric} {sram}
} {
  lassign [stats [select $latencies $roots $kinds]] count low mean high
  puts [format "%-14s %6d %9.1f %9.1f %9.1f %9.1f" $label $count $low $mean $high [expr {$high - $low}]]
}
puts ""
puts [format "%-40s %10d" "clock pins not reached from a mux" $unreached]
puts [format "%-40s %10d" "clock pins reached from two muxes" [llength $clash]]
puts [format "%-40s %10d" "clock pins without one clock arrival" [llength $unclocked]]
puts [format "%-40s %10d" "non-clock loads on clock nets" [dict size $foreign]]
foreach pin_name [lrange [dict keys $foreign] 0 9] {
  puts "  non-clock load $pin_name ([dict get $foreign $pin_name])"
}

set verdict PASS
set checks  {}
proc judge {label value limit sense} {
  global verdict checks
  set ok [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$ok} {
    set verdict FAIL
  }
  lappend checks [format "%-40s %9.1f %9s %-4s  %s" $label $value [format %.1f $limit] \
    [expr {$sense eq "max" ? "max" : "min"}] [expr {$ok ? "pass" : "FAIL"}]]
}

if {$unreached > 0 || [llength $clash] > 0 || [llength $unclocked] > 0} {
  set verdict FAIL
  lappend checks [format "%-40s %9s %9s %-4s  %s" "clock network structure" - - - FAIL]
}
foreach root {0 1 2 3 fabric} {
  if {[llength [select $latencies $root flop]] == 0} {
    fail "no flip-flop with an arrival under root $root"
  }
}

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  lassign [stats [select $latencies {0 1 2 3} flop]] count low mean high
  judge "core skew (core flip-flops)" [expr {$high - $low}] $skew_limit max

  lassign [stats [select $latencies {0 1 2 3 fabric} {flop sram}]] count low mean high
  judge "insertion (flip-flops and SRAMs)" $high $insertion_limit max

  # The fabric tree must match every core group's tree
  set fabric_mean [lindex [stats [select $latencies fabric flop]] 2]
  set distance 0.0
  foreach group {0 1 2 3} {
    set group_mean [lindex [stats [select $latencies $group flop]] 2]
    set distance [expr {max($distance, abs($fabric_mean - $group_mean))}]
  }
  judge "fabric mean against group means" $distance $fabric_limit max

  # Each SRAM's feeders: registers found by tracing its data, address and
  # enable pins back through buffers and logic, at most eight cells deep.
  puts ""
  puts [format "%-52s %7s %9s %9s %9s" SRAM feeders clock_ps feeder_ps lead_ps]
  set leads {}
  dict for {cell_name clock_pin} $sram_cells {
    set sram_latency [lindex [dict get $latencies $clock_pin] 2]
    set frontier [get_pins -of_objects [get_cells $cell_name] -filter "direction == input"]
    set feeders  [dict create]
    set visited  [dict create]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach pin $frontier {
        if {[get_full_name $pin] eq $clock_pin} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $visited [get_full_name $net]]} {
          continue
        }
        dict set visited [get_full_name $net] 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set driver_cell [get_cells -of_objects $driver]
          set register_clock {}
          foreach candidate [get_pins -of_objects $driver_cell -filter "direction == input"] {
            if {[dict exists $latencies [get_full_name $candidate]]} {
              set register_clock [get_full_name $candidate]
            }
          }
          if {$register_clock ne ""} {
            dict set feeders $register_clock 1
          } else {
            lappend next {*}[get_pins -of_objects $driver_cell -filter "direction == input"]
          }
        }
      }
      set frontier $next
    }
    if {[dict size $feeders] == 0} {
      puts [format "%-52s %7d %9.1f %9s %9s" $cell_name 0 $sram_latency - -]
      set verdict FAIL
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap pin_name [dict keys $feeders] {
      lindex [dict get $latencies $pin_name] 2
    }]]
    set lead [expr {$earliest - $sram_latency}]
    lappend leads $lead
    puts [format "%-52s %7d %9.1f %9.1f %9.1f" $cell_name [dict size $feeders] $sram_latency $earliest $lead]
  }
  if {[llength $leads] == 0} {
    fail "no SRAM clock pin found"
  }
  # Hold cells at the SRAM inputs meet their input hold, so the lead is
  # shown for the hold budget and not judged
  set least_lead [tcl::mathfunc::min {*}$leads]
  lappend checks [format "%-40s %9.1f %9s %-4s  %s" "least SRAM clock lead over its feeders" $least_lead - - info]
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  # Each group must shift on its own clock; the fabric shifts with group 0
  set wrong_clock 0
  dict for {pin_name entry} $latencies {
    lassign $entry root kind value
    set group [expr {$root eq "fabric" ? 0 : $root}]
    if {[lindex [dict get $clock_of $pin_name] 0] ne "shift_clk$group"} {
      incr wrong_clock
    }
  }
  puts [format "%-40s %10d" "clock pins on another group's clock" $wrong_clock]
  if {$wrong_clock > 0} {
    set verdict FAIL
    lappend checks [format "%-40s %9d %9s %-4s  %s" "clock pins on another group's clock" $wrong_clock 0 max FAIL]
  }

  # Chain file: each flop's chain group must be its clock group
  if {$chain_file ne "none"} {
    set chain_group [dict create]
    set group -1
    set handle [open $chain_file]
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*group\s+(\d+)} $line -> value]} {
        set group $value
      } elseif {[regexp {^\s*flop\s+\d+\s+\d+\s+(\S+)} $line -> flop]} {
        dict set chain_group $flop $group
      }
    }
    close $handle
    if {[dict size $chain_group] == 0} {
      fail "no flip-flop read from $chain_file"
    }
    set mismatched 0
    set unchained  0
    dict for {pin_name entry} $latencies {
      lassign $entry root kind value
      if {$kind ne "flop"} {
        continue
      }
      set flop [get_full_name [get_cells -of_objects [dict get $sink_pins $pin_name]]]
      if {![dict exists $chain_group $flop]} {
        incr unchained
        continue
      }
      set group [expr {$root eq "fabric" ? 0 : $root}]
      if {[dict get $chain_group $flop] != $group} {
        incr mismatched
      }
    }
    puts [format "%-40s %10d" "flip-flops in the chain file" [dict size $chain_group]]
    puts [format "%-40s %10d" "flip-flops not in the chain file" $unchained]
    puts [format "%-40s %10d" "chain group unlike clock group" $mismatched]
    if {$mismatched > 0} {
      set verdict FAIL
      lappend checks [format "%-40s %9d %9s %-4s  %s" "chain group unlike clock group" $mismatched 0 max FAIL]
    }
  }

  # Fabric flip-flops shift in group 0 and count in its skew
  set means {}
  for {set group 0} {$group < 4} {incr group} {
    set members $group
    if {$group == 0} {
      lappend members fabric
    }
    lassign [stats [select $latencies $members flop]] count low mean high
    judge "group $group skew" [expr {$high - $low}] $group_skew_limit max
    lappend means $mean
  }
  judge "spread of group mean arrivals" \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] $group_mean_limit max
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
puts [format "%-40s %9s %9s %-4s  %s" check value_ps limit_ps "" result]
foreach line $checks {
  puts $line
}
puts $verdict
exit [expr {$verdict eq "PASS" ? 0 : 1}]
