# ----------------------------------------------------------------------------
# abstract.tcl : block abstract with supply pins under the bumps
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
set_thread_count $::env(THREADS)

read_db $::env(FINAL_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top   [[ord::get_db_tech] findLayer M9]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Points of each rail as {x y} in um, from the sources of the bump file
set points {VDD {} VSS {}}
set net_name ""
set feed_file [open $::env(BUMP_FILE)]
foreach line [split [read $feed_file] "\n"] {
  if {[regexp {^sources\.(\w+)\s*=} $line -> net_name]} {
    continue
  }
  if {[regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
    if {$layer ne "M9" || ![dict exists $points $net_name]} {
      error "feed point on $layer of '$net_name' in $::env(BUMP_FILE)"
    }
    dict lappend points $net_name [list $x $y]
  }
}
close $feed_file

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# One pin shape on each M9 strap that a bump pad covers, as high as the pad:
# the feed points of a strap stand a feed step apart, so the shape reaches
# half a step past the outer ones, clipped to the strap.
foreach net_name {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Points by bump (the pad's cell of the bump array) and strap
  set pads {}
  foreach point [dict get $points $net_name] {
    lassign $point x y
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set found ""
    foreach strap $straps {
      lassign $strap x_low y_low x_high y_high
      if {$x_dbu >= $x_low && $x_dbu <= $x_high && $y_dbu >= $y_low && $y_dbu <= $y_high} {
        set found $strap
        break
      }
    }
    if {$found eq ""} {
      error "$net_name feed point $x $y lies on no $net_name strap"
    }
    set pad [list [expr {int(floor($x / $bump_pitch))}] [expr {int(floor($y / $bump_pitch))}]]
    dict lappend pads $pad [list $found $y_dbu]
  }

  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set reach [expr {round($bump_feed_step / 2 * $dbu)}]
  set shapes 0
  dict for {pad fed} $pads {
    set bpin [odb::dbBPin_create $bterm]
    set extent {}
    foreach item $fed {
      lassign $item strap y_dbu
      if {![dict exists $extent $strap]} {
        dict set extent $strap [list $y_dbu $y_dbu]
      }
      lassign [dict get $extent $strap] low high
      dict set extent $strap [list [expr {min($low, $y_dbu)}] [expr {max($high, $y_dbu)}]]
    }
    dict for {strap span} $extent {
      lassign $strap x_low y_low x_high y_high
      lassign $span low high
      odb::dbBox_create $bpin $top $x_low [expr {max($y_low, $low - $reach)}] $x_high [expr {min($y_high, $high + $reach)}]
      incr shapes
    }
    $bpin setPlacementStatus FIRM
  }
  puts "supply pins: $net_name [dict size $pads] bumps, $shapes shapes, [llength [dict get $points $net_name]] feed points"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
