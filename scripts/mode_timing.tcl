# ----------------------------------------------------------------------------
# mode_timing.tcl : routed slack of one mode at both corners
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set flow_corners {SS FF}
source $flow_dir/load.tcl

set mode $::env(MODE)

read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Worst slack by corner and path group, named by the capturing clock
# ----------------------------------------------------------------------------

puts [format "%-8s %-6s %-6s %-14s %9s  %s" mode corner check clock slack endpoint]
foreach {check path_delay} {setup max hold min} {
  foreach corner $flow_corners {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $check path in mode $mode at corner $corner"
    }
    foreach path $paths {
      set clock [get_property [get_property $path endpoint_clock] full_name]
      set endpoint [get_full_name [get_property $path endpoint]]
      puts [format "%-8s %-6s %-6s %-14s %9.1f  %s" $mode $corner $check $clock [get_property $path slack] $endpoint]
    }
  }
}
