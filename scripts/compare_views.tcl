# ----------------------------------------------------------------------------
# compare_views.tcl : Liberty view of the block against flat timing
# ----------------------------------------------------------------------------

# Two sessions at one corner: ROLE=flat writes the routed design's figures
# and a wrapper netlist, and ROLE=model then times the view in the wrapper.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set role             $::env(ROLE)
set corner           $::env(CORNER)
set tolerance        $::env(VIEW_TOLERANCE)
set period_tolerance $::env(PERIOD_TOLERANCE)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$role eq "flat"} {
  set flow_corners [list $corner]
  source $flow_dir/load.tcl
  read_db $::env(FINAL_ODB)
  source $platform_dir/setRC.tcl
  read_spef $::env(SPEF_FILE)
} elseif {$role eq "model"} {
  # The view first, since the first library sets the units of the
  # constraints; the SRAM views only serve their derate lines. The view's
  # checks hold the block's derates, while its delay arcs are nominal and
  # take the derates of the constraints, as they will in the chip.
  read_liberty $::env(LIB_FILE)
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $::env(WRAPPER_FILE)
  link_design sse_wrapper
} else {
  error "ROLE is flat or model, not $role"
}

# The view has no registers to refer to, so the port references are
# dropped in both sessions; every clocked port's delay is set to 0 below.
set sdc_file [open $::env(SDC_FILE)]
set constraints [read $sdc_file]
close $sdc_file
set references [regsub -all {\s+-reference_pin\s+\[get_pins\s+\$reference_pin\([^)]*\)\]} $constraints {} constraints]
set local_sdc [file dirname $::env(FIGURES_FILE)]/compare_${corner}_$role.sdc
set sdc_file [open $local_sdc w]
puts -nonewline $sdc_file $constraints
close $sdc_file
read_sdc $local_sdc
set_propagated_clock [all_clocks]
puts "constraints: [file tail $::env(SDC_FILE)], $references port references dropped"

# ----------------------------------------------------------------------------
# Wrapper netlist
# ----------------------------------------------------------------------------

# The block's ports by bus, for the black-box session
if {$role eq "flat"} {
  set widths {}
  set directions {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$bterm getIoType]]
    if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
      dict set widths $name $index
    }
  }
  set declarations {}
  set connections {}
  foreach name [lsort [dict keys $widths]] {
    set high [dict get $widths $name]
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [open $::env(WRAPPER_FILE) w]
  puts $wrapper "module sse_wrapper ([join [lsort [dict keys $widths]] {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  sse u_sse ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Minimum period of each clock at its port, with the clock uncertainty as
# the view was written: the timer's figure on the flat design, the view's
# own table in the black box
set figures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [get_property $clock sources]]
  if {$role eq "flat"} {
    with_output_to_variable report [list report_clock_min_period -clocks $name]
    if {![regexp "$name period_min = (\[-0-9.\]+)" $report -> value]} {
      error "no minimum period of $name: $report"
    }
  } else {
    set view_file [open $::env(LIB_FILE)]
    set view [read $view_file]
    close $view_file
    set start [string first "pin(\"$port\")" $view]
    set end [string first "\n    pin(" $view [expr {$start + 1}]]
    set text [string range $view $start [expr {$end < 0 ? "end" : $end}]]
    if {$start < 0 || ![regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
      set value none
    }
  }
  dict set figures [list $port $name period] [list [expr {$value eq "none" ? "none" : [format %.3f $value]}] 0]
}

# Each clocked port gets a delay of 0 against its own clock and no clock
# uncertainty, so that a slack reads as a time at the port: setup = period -
# slack and hold = -slack at inputs, the latest clock-to-output = period -
# slack and the earliest = slack at outputs.
set_clock_uncertainty 0 [all_clocks]

proc path_clock {paths property} {
  if {[llength $paths] == 0} {
    return ""
  }
  set clock [get_property [lindex $paths 0] $property]
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}

set clocked {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $sources} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set clock [path_clock [find_timing_paths -from $port -path_delay max] startpoint_clock]
  } else {
    set clock [path_clock [find_timing_paths -to $port -path_delay max] endpoint_clock]
  }
  if {$clock ne ""} {
    lappend clocked [list $port $name $direction $clock]
  }
}

foreach item $clocked {
  lassign $item port name direction clock
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# A figure rests on an SRAM's typical view where its path starts or ends at
# the SRAM
proc on_sram {pin} {
  global macro_masters
  if {$pin eq "" || $pin eq "NULL"} {
    return 0
  }
  set cells [get_cells -quiet -of_objects $pin]
  return [expr {[llength $cells] > 0 && [get_property $cells ref_name] in $macro_masters}]
}

foreach item $clocked {
  lassign $item port name direction clock
  set period [get_property [get_clocks $clock] period]
  if {$direction eq "input"} {
    set kinds {setup max hold min}
  } else {
    set kinds {latest max earliest min}
  }
  foreach {kind side} $kinds {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side]
    } else {
      set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side]
    }
    if {[llength $paths] == 0} {
      dict set figures [list $name $clock $kind] [list none 0]
      continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set value [expr {$side eq "max" ? $period - $slack : ($direction eq "input" ? -$slack : $slack)}]
    set sram  [expr {$role eq "flat" && ([on_sram [get_property $path startpoint]] || [on_sram [get_property $path endpoint]])}]
    dict set figures [list $name $clock $kind] [list [format %.3f $value] $sram]
  }
}

if {$role eq "flat"} {
  set out [open $::env(FIGURES_FILE) w]
  dict for {key figure} $figures {
    puts $out [join [concat $key $figure] "\t"]
  }
  close $out
  puts "flat figures: [dict size $figures] at $corner"
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set flat {}
set table [open $::env(FIGURES_FILE)]
foreach line [split [read $table] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "unreadable line in $::env(FIGURES_FILE): $line"
  }
  lassign $fields name clock kind value sram
  dict set flat [list $name $clock $kind] [list $value $sram]
}
close $table
if {[dict size $flat] == 0} {
  error "no flat figure in $::env(FIGURES_FILE)"
}

puts [format "%-20s %-11s %-9s %10s %10s %9s  %s" port clock figure "flat (ps)" "view (ps)" "diff (ps)" note]
set misses 0
set worst {}
foreach key [lsort -dictionary [dict keys $flat]] {
  lassign $key name clock kind
  lassign [dict get $flat $key] flat_value sram
  if {[dict exists $figures $key]} {
    set view_value [lindex [dict get $figures $key] 0]
  } else {
    set view_value none
  }
  set note [expr {$sram ? "estimate (SRAM)" : ""}]
  if {![string is double -strict $flat_value] || ![string is double -strict $view_value]} {
    if {$flat_value ne $view_value} {
      incr misses
      set note "MISS $note"
    }
    puts [format "%-20s %-11s %-9s %10s %10s %9s  %s" $name $clock $kind $flat_value $view_value - $note]
    continue
  }
  set difference [expr {$view_value - $flat_value}]
  if {abs($difference) > ($kind eq "period" ? $period_tolerance : $tolerance)} {
    incr misses
    set note "MISS $note"
  }
  set group [list $clock $kind]
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
    dict set worst $group [list $difference $name]
  }
  puts [format "%-20s %-11s %-9s %10.3f %10.3f %9.3f  %s" $name $clock $kind $flat_value $view_value $difference $note]
}
foreach key [dict keys $figures] {
  if {![dict exists $flat $key]} {
    puts "view figure without a flat one: $key"
    incr misses
  }
}

puts ""
puts "Largest difference by clock and figure, view minus flat:"
dict for {group item} $worst {
  lassign $group clock kind
  lassign $item difference name
  puts [format "  %-11s %-9s %9.3f ps  %s" $clock $kind $difference $name]
}
puts [format "views %s %s: %d figures, %d beyond %s ps (%s ps for a period)" \
  [file tail $::env(LIB_FILE)] $corner [dict size $flat] $misses $tolerance $period_tolerance]
if {$misses > 0} {
  puts FAIL
  exit 1
}
puts PASS
