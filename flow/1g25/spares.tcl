# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only fixes
# ----------------------------------------------------------------------------

# Sourced after global placement and before the scan stitch, which takes the
# spare flip-flops into its groups and chains. The variables live in their
# own namespace; the spare flip-flops are left in spares::flops.
namespace eval spares {

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set suffix _ASAP7_75t_R
set tie_master [$db findMaster TIELOx1$suffix]
if {$tie_master eq "NULL"} {
  error "spares: no master TIELOx1$suffix"
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
     && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# A box is free when every row it spans has one row piece under its whole
# width, and no blockage or earlier group lies in it. Rows stop at the macro
# halos, so the box is clear of macros too.
proc box_free {box} {
  variable row_spans
  variable row_height
  variable taken
  lassign $box x0 y0 x1 y1
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    if {![dict exists $row_spans $y]} {
      return 0
    }
    set covered 0
    foreach span [dict get $row_spans $y] {
      if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  foreach other $taken {
    if {[overlaps $box $other]} {
      return 0
    }
  }
  return 1
}

proc row_orient {x y} {
  variable row_spans
  foreach span [dict get $row_spans $y] {
    if {[lindex $span 0] <= $x && $x < [lindex $span 1]} {
      return [lindex $span 2]
    }
  }
  error "spares: no row under ($x, $y)"
}

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

variable row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_site   [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
variable row_height [$row_site getHeight]

# Channel mouths are soft blockages; spare groups keep out of them too
variable taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Each cell of a group is {label master tied_inputs}, tie cells first. A spare
# flip-flop has only D tied: its clock goes to the group 0 net, and SI and SE
# are left to the stitcher.
set contents {}
set inputs   0
foreach {function count} $::spare_cells {
  set master [$db findMaster $function$suffix]
  if {$master eq "NULL"} {
    error "spares: no master $function$suffix"
  }
  set sequential [expr {[$master findMTerm CLK] ne "NULL"}]
  set tied {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {!$sequential || [$mterm getName] eq "D"} {
      lappend tied [$mterm getName]
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend contents [list ${function}_$index $master $tied]
    incr inputs [llength $tied]
  }
}
set tie_count [expr {($inputs + $::spare_tie_loads - 1) / $::spare_tie_loads}]
set ties {}
for {set index 0} {$index < $tie_count} {incr index} {
  lappend ties [list tie_$index $tie_master {}]
}
set contents [concat $ties $contents]

# Cells are packed west to east into rows of the group's box, each followed by
# a gap of its own width, so that the box is half full before legalization
set box_width [expr {round($::spare_box_width * $dbu / $site_width) * $site_width}]
set layout {}
set x 0
set line 0
foreach cell $contents {
  set width [[lindex $cell 1] getWidth]
  if {$x > 0 && $x + $width > $box_width} {
    set x 0
    incr line
  }
  lappend layout [list $x $line]
  incr x [expr {2 * $width}]
}
set box_height [expr {($line + 1) * $row_height}]

# ----------------------------------------------------------------------------
# Functional clock
# ----------------------------------------------------------------------------

# The stitcher gathers its flip-flops from the output net of the group 0 mux
set group_mux [$block findInst "u_clock_root.g_group\[0\].u_mux.u_cell"]
if {$group_mux eq "NULL"} {
  error "spares: group 0 clock mux not found"
}
set clock_net [[$group_mux findITerm Y] getNet]
if {$clock_net eq "NULL"} {
  error "spares: group 0 clock mux drives no net"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each group's box goes to the free spot nearest its grid point, searched in
# rings one um apart
lassign $::spare_grid columns rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set reach   [expr {round(max($pitch_x, $pitch_y) / $dbu)}]
set step    $dbu

variable flops {}
set cells    0
set farthest 0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set group  "c${column}r${row}"
    set center_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set center_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]

    set found {}
    for {set ring 0} {$ring <= $reach && $found eq ""} {incr ring} {
      set candidates {}
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
          set x0 [expr {$center_x + $dx * $step - $box_width / 2.0}]
          set y0 [expr {$center_y + $dy * $step - $box_height / 2.0}]
          set x0 [expr {[$core xMin] + round(($x0 - [$core xMin]) / $site_width) * $site_width}]
          set y0 [expr {[$core yMin] + round(($y0 - [$core yMin]) / $row_height) * $row_height}]
          set box [list $x0 $y0 [expr {$x0 + $box_width}] [expr {$y0 + $box_height}]]
          if {[box_free $box]} {
            lappend candidates [list [expr {hypot($dx, $dy)}] $box]
          }
        }
      }
      if {[llength $candidates] > 0} {
        set found [lindex [lsort -real -index 0 $candidates] 0]
      }
    }
    if {$found eq ""} {
      error "spares: no free rows within $reach um of group $group"
    }
    lassign $found distance box
    lappend taken $box
    set farthest [expr {max($farthest, $distance)}]
    lassign $box x0 y0

    set nets {}
    foreach cell $contents place $layout {
      lassign $cell label master tied
      lassign $place offset line
      set inst [odb::dbInst_create $block $master "spare_${group}_$label"]
      set x [expr {$x0 + $offset}]
      set y [expr {$y0 + $line * $row_height}]
      $inst setOrient [row_orient $x $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr cells

      if {[string match tie_* $label]} {
        set net [odb::dbNet_create $block "spare_${group}_low_[llength $nets]"]
        [$inst findITerm L] connect $net
        lappend nets [list $net 0]
      }

      # Inputs go to the group's tie cells in turn, each up to its load limit
      foreach term $tied {
        set open 0
        while {[lindex $nets $open 1] >= $::spare_tie_loads} {
          incr open
        }
        [$inst findITerm $term] connect [lindex $nets $open 0]
        lset nets $open 1 [expr {[lindex $nets $open 1] + 1}]
      }

      if {[$inst findITerm CLK] ne "NULL"} {
        [$inst findITerm CLK] connect $clock_net
        lappend flops $inst
      } else {
        $inst setDoNotTouch 1
      }
    }
    foreach item $nets {
      [lindex $item 0] setDoNotTouch 1
    }
    puts [format "spare group %s: %d cells at (%.2f, %.2f) um, %.0f um from its grid point" \
      $group [llength $contents] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $distance]
  }
}

set tie_total [expr {$tie_count * $columns * $rows}]
puts [format "spare cells: %d groups on a %d x %d grid, %d spares with %d flip-flops, %d tie cells, %.0f um farthest from a grid point" \
  [expr {$columns * $rows}] $columns $rows [expr {$cells - $tie_total}] [llength $flops] $tie_total $farthest]

}
