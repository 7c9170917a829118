# ----------------------------------------------------------------------------
# ir_shift.tcl : static IR drop at shift power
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

set corner         [env_or CORNER TT]
set def_file       [env_or DEF_FILE build/sse/final/sse.def]
set spef_file      [env_or SPEF_FILE build/signoff/full/parasitics/$corner.spef]
set activity_file  [env_or ACTIVITY_FILE build/scan/shift/shift.vcd]
set activity_scope [env_or ACTIVITY_SCOPE shift_tb/dut]
set activity_rate  [env_or ACTIVITY_RATE ""]
set sources_file   [env_or SOURCES_FILE build/sse/floorplan/power_sources.toml]
set work_dir       [env_or WORK_DIR build/analysis/ir_shift]
set threads        [env_or THREADS 2]

# Power scale of the target, SRAM power while disabled, drop limit
set power_scale 1.25
set sram_watts  0.2e-3
set drop_limit  3.0

# Parasitics may be "estimate" (from placement)
foreach {what path spare} [list layout $def_file - parasitics $spef_file estimate sources $sources_file -] {
  if {$path ne $spare && ![file readable $path]} {
    fail "no $what file at $path"
  }
}

# Activity comes from the shift simulation; a stated toggle rate stands in
# only when ACTIVITY_RATE is given.
if {$activity_rate ne ""} {
  if {![string is double -strict $activity_rate] || $activity_rate <= 0} {
    fail "ACTIVITY_RATE must be a positive number of toggles a shift period"
  }
  set activity_file none
} elseif {![file readable $activity_file]} {
  fail "no shift activity at $activity_file (or give ACTIVITY_RATE)"
}

file mkdir $work_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# power_sources.toml holds sources.NET = [ ["LAYER", x, y], ... ] under [power]
set sources [dict create]
set net_name ""
set handle [open $sources_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net_name]} {
    dict set sources $net_name {}
  }
  foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line] {
    if {$net_name eq ""} {
      fail "feed point before any sources line in $sources_file"
    }
    if {$layer ne "M9"} {
      fail "feed point on $layer; the bumps feed M9"
    }
    dict lappend sources $net_name [list $x $y]
  }
}
close $handle
foreach net_name {VDD VSS} {
  if {![dict exists $sources $net_name] || [llength [dict get $sources $net_name]] == 0} {
    fail "no feed point for $net_name in $sources_file"
  }
}

# ----------------------------------------------------------------------------
# Design, shift constraints and activity
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
set corner_libs [corner_libs $corner]
foreach lib $corner_libs {
  read_liberty $lib
}
read_def $def_file

# The technology LEF gives no layer its resistance: the grid solve takes the
# platform's values for M1 to M7 and the vias, and the mesh values for M8
# and M9, whether or not a SPEF is read.
source $platform_dir/setRC.tcl
foreach {layer resistance} $mesh_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

read_sdc $script_dir/../constraints/shift.sdc
set_propagated_clock [all_clocks]

if {$spef_file eq "estimate"} {
  set_wire_rc -clock -layer $clock_trunk_layer
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}

if {$activity_file eq "none"} {
  set_power_activity -global -activity $activity_rate -duty 0.5
} elseif {[string match *.saif $activity_file]} {
  read_saif -scope $activity_scope $activity_file
} else {
  read_vcd -scope $activity_scope $activity_file
}

# The readers annotate cell and port pins only, so a dump of the nets alone
# leaves the design at propagated defaults; demand 95% of the pins.
set annotated 0
set pins      0
if {$activity_file ne "none"} {
  report_activity_annotation > $work_dir/annotation.rpt
  set handle [open $work_dir/annotation.rpt]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\w+)\s+(\d+)$} $line -> origin count]} {
      incr pins $count
      if {$origin in {vcd saif}} {
        incr annotated $count
      }
    }
  }
  close $handle
  if {$pins == 0} {
    fail "no pin count in $work_dir/annotation.rpt"
  }
  if {$annotated < 0.95 * $pins} {
    fail [format "the activity annotates %d of %d pins (%.1f%%), under 95%%" $annotated $pins [expr {100.0 * $annotated / $pins}]]
  }
}

# Supply of the corner, as its sequential library states it
set supply {}
set handle [open [lindex $corner_libs 0]]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*nom_voltage\s*:\s*([\d.]+)} $line -> supply]} {
    break
  }
}
close $handle
if {$supply eq ""} {
  fail "no nom_voltage in [lindex $corner_libs 0]"
}

# ----------------------------------------------------------------------------
# Shift power
# ----------------------------------------------------------------------------

report_power -digits 4 > $work_dir/power.rpt

set groups [dict create]
set handle [open $work_dir/power.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
close $handle
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
    fail "no $group row in $work_dir/power.rpt"
  }
}

# Every SRAM is disabled in shift and counts at a fixed power in place of
# its Liberty figure.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend srams [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
  }
}
if {[llength $srams] == 0} {
  fail "no SRAM in $def_file"
}

set cell_watts  [expr {[dict get $groups Total] - [dict get $groups Macro]}]
set sram_total  [expr {[llength $srams] * $sram_watts}]
set shift_watts [expr {$cell_watts + $sram_total}]

# ----------------------------------------------------------------------------
# Static drop per rail
# ----------------------------------------------------------------------------

# A source covers the strap under the feed point; the static solve is
# linear in current, so the drop at the target power is the drop at the
# shift power times the scale.
set source_size [lindex $grid_m9 0]
set rows {}
foreach {net_name nominal} [list VDD $supply VSS 0.0] {
  set vsrc_file $work_dir/$net_name.vsrc
  set handle [open $vsrc_file w]
  foreach point [dict get $sources $net_name] {
    puts $handle [format "%.3f,%.3f,%.3f,%.3f" {*}$point $source_size $nominal]
  }
  close $handle
  set_pdnsim_net_voltage -net $net_name -voltage $nominal
}
foreach {net_name nominal} [list VDD $supply VSS 0.0] {
  set voltage_file $work_dir/$net_name.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -vsrc $work_dir/$net_name.vsrc -voltage_file $voltage_file

  set worst  -1.0
  set where  ""
  set count  0
  set handle [open $voltage_file]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "unexpected header in $voltage_file"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "unparsed line in $voltage_file: $line"
    }
    set drop [expr {abs([lindex $fields 5] - $nominal)}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%.1f, %.1f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $handle
  if {$count == 0} {
    fail "no voltage in $voltage_file"
  }
  lappend rows $net_name $count $worst $where
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "layout          $def_file"
puts "parasitics      $spef_file"
if {$activity_file eq "none"} {
  puts "activity        stated rate: $activity_rate toggles a shift period on every net, duty 0.5"
} else {
  puts [format "activity        %s (scope %s), %d of %d pins annotated" $activity_file $activity_scope $annotated $pins]
}
puts "corner          $corner, supply $supply V"
puts "feed points     VDD [llength [dict get $sources VDD]], VSS [llength [dict get $sources VSS]] from $sources_file, $source_size um square each"
puts ""
puts [format "%-36s %10s" "shift power" mW]
foreach group {Sequential Combinational Clock} {
  puts [format "%-36s %10.3f" "  [string tolower $group]" [expr {1e3 * [dict get $groups $group]}]]
}
puts [format "%-36s %10.3f" "  standard cells" [expr {1e3 * $cell_watts}]]
puts [format "%-36s %10.3f" "  SRAMs ([llength $srams] at [expr {1e3 * $sram_watts}] mW)" [expr {1e3 * $sram_total}]]
puts [format "%-36s %10.3f" "  total" [expr {1e3 * $shift_watts}]]
puts [format "%-36s %10.3f" "  total x $power_scale" [expr {1e3 * $power_scale * $shift_watts}]]
puts ""

set verdict PASS
puts [format "%-6s %8s %10s %10s %9s %9s %8s  %s" rail pins drop_mV at_x1.25 drop_pct limit result worst]
foreach {net_name count worst where} $rows {
  set scaled [expr {$power_scale * $worst}]
  set pct    [expr {100.0 * $scaled / $supply}]
  set result [expr {$pct <= $drop_limit ? "pass" : "FAIL"}]
  if {$result ne "pass"} {
    set verdict FAIL
  }
  puts [format "%-6s %8d %10.2f %10.2f %8.2f%% %8.2f%% %8s  %s" \
    $net_name $count [expr {1e3 * $worst}] [expr {1e3 * $scaled}] $pct $drop_limit $result $where]
}
puts $verdict
exit [expr {$verdict eq "PASS" ? 0 : 1}]
