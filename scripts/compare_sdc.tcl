# ----------------------------------------------------------------------------
# compare_sdc.tcl : port slacks of resolved constraints against the originals
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set corner $::env(CORNER)
set flow_corners [list $corner]
source $flow_dir/load.tcl
set_thread_count $::env(THREADS)

read_db $::env(FINAL_ODB)
source $platform_dir/setRC.tcl
read_spef $::env(SPEF_FILE)
read_sdc $::env(RESOLVED_SDC)

# The copy must stand alone
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
  puts "the resolved constraints still load the sign-off helper"
  puts FAIL
  exit 1
}

set tolerance $::env(SLACK_TOLERANCE)

# ----------------------------------------------------------------------------
# Original slacks
# ----------------------------------------------------------------------------

set original {}
set table [open $::env(PORT_SLACKS)]
foreach line [split [read $table] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[llength [split $line "\t"]] != 3} {
    error "unreadable line in $::env(PORT_SLACKS): $line"
  }
  lassign [split $line "\t"] port setup hold
  dict set original $port [list $setup $hold]
}
close $table
if {[dict size $original] == 0} {
  error "no port in $::env(PORT_SLACKS)"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Unconstrained ports read INF on both sides
proc finite {value} {
  expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}
}

set compared 0
set misses 0
set worst 0.0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $original $name]} {
    puts [format "%-20s missing from the original table" $name]
    incr misses
    continue
  }
  lassign [dict get $original $name] original_setup original_hold
  set setup [get_property $port slack_max]
  set hold  [get_property $port slack_min]
  foreach {kind left right} [list setup $original_setup $setup hold $original_hold $hold] {
    if {[finite $left] && [finite $right]} {
      set difference [expr {abs($left - $right)}]
      set worst [expr {max($worst, $difference)}]
      incr compared
    } else {
      set difference [expr {$left eq $right ? 0 : "inf"}]
    }
    if {$difference > $tolerance} {
      puts [format "%-20s %-5s original %12s resolved %12s" $name $kind $left $right]
      incr misses
    }
  }
  dict unset original $name
}
dict for {name slacks} $original {
  puts [format "%-20s missing from the resolved design" $name]
  incr misses
}

puts [format "sdc %s %s: %d port slacks compared, worst difference %.3f ps, %d beyond %s ps" \
  [file tail $::env(RESOLVED_SDC)] $corner $compared $worst $misses $tolerance]
if {$misses > 0 || $compared == 0} {
  puts FAIL
  exit 1
}
puts PASS
