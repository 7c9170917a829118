# ----------------------------------------------------------------------------
# bumps.tcl : bump feed points on the M9 straps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]

# M9 straps of each supply, as {x_centre y_bottom y_top} in um
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

# VDD bumps sit on the bump grid from half a pitch in, VSS bumps are offset
# from them in x and y. A bump feeds every strap of its net under its pad.
set lines {}
set fed   {}
foreach {net_name offset} [list VDD [expr {$bump_pitch / 2}] VSS [expr {$bump_pitch / 2 + $bump_vss_offset}]] {
  set points {}
  for {set bump_x $offset} {$bump_x < $die_w} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $offset} {$bump_y < $die_h} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      set under 0
      foreach strap [dict get $straps $net_name] {
        lassign $strap strap_x strap_bottom strap_top
        if {abs($strap_x - $bump_x) <= $bump_pad_width / 2 && $bump_y >= $strap_bottom && $bump_y <= $strap_top} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $bump_y]
          incr under
        }
      }
      if {$under == 0} {
        error "no $net_name strap under the bump at $bump_x $bump_y"
      }
    }
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  lappend fed "$net_name [llength $points]"
}

set toml [open $::env(RESULTS)/power_sources.toml w]
puts $toml "# Bump feed points on the M9 straps, written by the floorplan stage\n\n\[power\]"
puts $toml [join $lines "\n"]
close $toml

puts "bumps: feed points [join $fed {, }]"
