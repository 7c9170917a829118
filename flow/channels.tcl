# ----------------------------------------------------------------------------
# channels.tcl : channel taps and soft blockages at channel mouths
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Corridors
# ----------------------------------------------------------------------------

# Channels that continue one another across a tier boundary form a corridor
set corridors {}
foreach channel [lsort -real -index 1 $channels] {
  lassign $channel x0 y0 x1 y1
  set joined 0
  set merged {}
  foreach corridor $corridors {
    lassign $corridor cx0 cy0 cx1 cy1
    if {!$joined && abs($cx0 - $x0) < 0.01 && abs($cx1 - $x1) < 0.01 && $y0 - $cy1 < $macro_grid_y + 0.01} {
      set corridor [list $cx0 $cy0 $cx1 $y1]
      set joined 1
    }
    lappend merged $corridor
  }
  if {!$joined} {
    lappend merged $channel
  }
  set corridors $merged
}

# ----------------------------------------------------------------------------
# Mouth blockages
# ----------------------------------------------------------------------------

# Soft blockages keep the global placer's spill-over out of the last few um
# of each open corridor end, where the channel's wires fan out; repair may
# still put buffers there.
proc soft_blockage {x0 y0 x1 y1} {
  global core_x0 core_y0 dbu block
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($core_x0 + $x0) * $dbu)}] [expr {round(($core_y0 + $y0) * $dbu)}] \
    [expr {round(($core_x0 + $x1) * $dbu)}] [expr {round(($core_y0 + $y1) * $dbu)}]]
  $blockage setSoft
}

set mouths 0
foreach corridor $corridors {
  lassign $corridor x0 y0 x1 y1
  if {$y0 > 1.0} {
    soft_blockage $x0 $y0 $x1 [expr {$y0 + $mouth_depth}]
    incr mouths
  }
  if {$y1 < $core_h - $macro_grid_y - 0.01} {
    soft_blockage $x0 [expr {$y1 - $mouth_depth}] $x1 $y1
    incr mouths
  }
}
puts "channels: [llength $channels] in [llength $corridors] corridors, $mouths mouths blocked"

# ----------------------------------------------------------------------------
# Taps in short rows
# ----------------------------------------------------------------------------

# Row pieces in a channel are narrower than the tap pitch. The end caps are
# tap cells, but a piece that tapcell left bare gets one here.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set tap_cell  [[ord::get_db] findMaster $tap_master]
set added     0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set bare 1
  if {[dict exists $tapped [$box yMin]]} {
    foreach span [dict get $tapped [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set bare 0
        break
      }
    }
  }
  if {$bare} {
    set tap [odb::dbInst_create $block $tap_cell channel_tap_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "channels: $added taps added to bare rows"
