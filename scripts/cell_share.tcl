# ----------------------------------------------------------------------------
# cell_share.tcl : hold-buffer area and SLVT share of cells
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

set def_file      [env_or DEF_FILE build/sse/final/sse.def]
set hold_prefixes [env_or HOLD_PREFIXES {hold scan_hold}]
set hold_limit    7.0
set slvt_limit    35.0

if {![file readable $def_file]} {
  fail "no layout at $def_file"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$def_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Count by LEF class
# ----------------------------------------------------------------------------

# Standard cells are the logic cells, ties included; macros, taps, fill and
# decaps (class CORE SPACER in this kit) are left out.
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW}

set cells      0
set cell_area  0.0
set slvt_cells 0
set slvt_area  0.0
set hold_cells 0
set hold_area  0.0
set excluded   [dict create]
set hold_masters [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type ni $counted_types} {
    dict incr excluded $type
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]

  set master_name [$master getName]
  if {[string match *_SL $master_name]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $area}]
  }

  set name [$inst getName]
  foreach prefix $hold_prefixes {
    if {[string first $prefix $name] == 0} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters $master_name
      break
    }
  }
}

if {$cells == 0} {
  fail "no standard cell in $def_file"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set hold_pct      [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct      [expr {100.0 * $slvt_cells / $cells}]
set slvt_area_pct [expr {100.0 * $slvt_area / $cell_area}]

puts "layout          $def_file"
puts "hold prefixes   $hold_prefixes"
puts ""
puts [format "%-26s %10s %12s" group instances area_um2]
puts [format "%-26s %10d %12.1f" "standard cells" $cells $cell_area]
puts [format "%-26s %10d %12.1f" "SLVT (_SL)" $slvt_cells $slvt_area]
puts [format "%-26s %10d %12.1f" "hold buffers" $hold_cells $hold_area]
dict for {type count} $excluded {
  puts [format "%-26s %10d %12s" "excluded $type" $count -]
}
puts ""
dict for {master_name count} $hold_masters {
  puts [format "hold master  %-28s %6d" $master_name $count]
}
puts ""

set verdict PASS
puts [format "%-26s %9s %9s  %s" check value limit result]

set result [expr {$hold_pct < $hold_limit ? "pass" : "FAIL"}]
if {$hold_cells == 0} {
  # A layout after hold repair always holds some; none means the prefixes
  # do not match the names the repair gave.
  set result "FAIL (no instance matches the prefixes)"
}
if {$result ne "pass"} {
  set verdict FAIL
}
puts [format "%-26s %8.2f%% %8.2f%%  %s" "hold buffer area" $hold_pct $hold_limit $result]

set result [expr {$slvt_pct <= $slvt_limit ? "pass" : "FAIL"}]
if {$result ne "pass"} {
  set verdict FAIL
}
puts [format "%-26s %8.2f%% %8.2f%%  %s" "SLVT cells" $slvt_pct $slvt_limit $result]
puts [format "%-26s %8.2f%% %9s  %s" "SLVT area" $slvt_area_pct - info]

puts $verdict
exit [expr {$verdict eq "PASS" ? 0 : 1}]
