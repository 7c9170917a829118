# ----------------------------------------------------------------------------
# eco_paths.tcl : slack through the nets that an ECO changed
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. flow 1g25]]
source $flow_dir/settings.tcl
set flow_corners {SS FF}
source $flow_dir/load.tcl

read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(SPEF_FILE)

set hold_aim [expr {double($::env(HOLD_AIM_PS))}]

# ----------------------------------------------------------------------------
# Worst setup at SS and hold at FF through each changed net
# ----------------------------------------------------------------------------

set nets {}
set list_file [open $::env(CHANGED_NETS)]
foreach line [split [read $list_file] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend nets $line
  }
}
close $list_file
if {[llength $nets] == 0} {
  error "eco paths: no net listed in $::env(CHANGED_NETS)"
}

proc worst {path_delay corner net} {
  set pins [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
  if {[llength $pins] == 0} {
    return {}
  }
  set paths [find_timing_paths -through $pins -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex [lsort -real -index 0 [lmap item $paths {list [get_property $item slack] $item}]] 0 1]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set misses 0
set timed 0
puts [format "%-28s %9s %9s  %s" net setup_SS hold_FF "hold endpoint"]
foreach net $nets {
  set setup [worst max SS $net]
  set hold  [worst min FF $net]
  if {$setup eq "" && $hold eq ""} {
    puts [format "%-28s %9s %9s  %s" $net - - "no timed path"]
    continue
  }
  incr timed
  set setup_text [expr {$setup eq "" ? "-" : [format %.1f [lindex $setup 0]]}]
  set hold_text  [expr {$hold eq "" ? "-" : [format %.1f [lindex $hold 0]]}]
  set mark ""
  if {($setup ne "" && [lindex $setup 0] < 0) || ($hold ne "" && [lindex $hold 0] < $hold_aim)} {
    incr misses
    set mark "  MISS"
  }
  puts [format "%-28s %9s %9s  %s%s" $net $setup_text $hold_text [lindex $hold 1] $mark]
}
if {$timed == 0} {
  error "eco paths: no timed path through any changed net"
}
puts "eco paths: $timed nets timed, $misses below zero setup or the hold aim of $hold_aim ps"
