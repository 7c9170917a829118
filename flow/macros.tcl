# ----------------------------------------------------------------------------
# macros.tcl : SRAM placement by region and facing pair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_w  [expr {double([$core dx]) / $dbu}]
set core_h  [expr {double([$core dy]) / $dbu}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macros stand on a 2.16 um grid in y, which holds both the 0.27 um rows and
# the 0.048 um M4 tracks of their pins; a macro only ever moves down.
proc snap_y {y} {
  global core_y0 macro_grid_y
  expr {floor(($core_y0 + $y) / $macro_grid_y + 1e-6) * $macro_grid_y}
}

# A facing pair is an MY macro, the channel and an R0 macro, so that both
# rows of left-edge pins face the channel. x and y are core coordinates.
proc place_pair {west east x y width height} {
  global core_x0 core_y0 channel_width channels
  set die_y [snap_y $y]
  place_macro -macro_name $west -orientation MY -location [list [expr {$core_x0 + $x}] $die_y]
  place_macro -macro_name $east -orientation R0 \
    -location [list [expr {$core_x0 + $x + $width + $channel_width}] $die_y]
  set channel_y [expr {$die_y - $core_y0}]
  lappend channels [list [expr {$x + $width}] $channel_y \
    [expr {$x + $width + $channel_width}] [expr {$channel_y + $height}]]
}

set channels {}

# ----------------------------------------------------------------------------
# Measurement store, east edge
# ----------------------------------------------------------------------------

set store [instances_of fakeram7_2048x39]
if {[llength $store] != 4} {
  error "expected 4 measurement SRAMs, found [llength $store]"
}
lassign [master_size fakeram7_2048x39] store_w store_h

set store_pair_w [expr {2 * $store_w + $channel_width}]
set store_x0     [expr {$core_w - 2 * $store_pair_w}]

place_pair [lindex $store 0] [lindex $store 1] $store_x0 0 $store_w $store_h
place_pair [lindex $store 2] [lindex $store 3] [expr {$store_x0 + $store_pair_w}] 0 $store_w $store_h

# ----------------------------------------------------------------------------
# Solver kernel, against the store's west face
# ----------------------------------------------------------------------------

set kernel [instances_of fakeram7_256x256]
if {[llength $kernel] != 1} {
  error "expected 1 kernel SRAM, found [llength $kernel]"
}
lassign [master_size fakeram7_256x256] kernel_w kernel_h

set kernel_x [expr {$store_x0 - $kernel_w}]
place_macro -macro_name [lindex $kernel 0] -orientation R0 \
  -location [list [expr {$core_x0 + $kernel_x}] [snap_y 0]]

# ----------------------------------------------------------------------------
# Angle buffers, two tiers of facing pairs in the northwest
# ----------------------------------------------------------------------------

# Sorted by name, buffer i is bank i%2 of angle i/2. Angles 0 to 3 stand in
# the north tier and 4 to 7 below them, angle k in column k%4.
set angle [instances_of fakeram_256x128]
if {[llength $angle] != 16} {
  error "expected 16 angle-buffer SRAMs, found [llength $angle]"
}
lassign [master_size fakeram_256x128] angle_w angle_h

set angle_pair_w [expr {2 * $angle_w + $channel_width}]
set north_tier_y [expr {[snap_y [expr {$core_h - $angle_h}]] - $core_y0}]
set south_tier_y [expr {[snap_y [expr {$north_tier_y - $angle_h}]] - $core_y0}]
set lower_strip  $south_tier_y

for {set k 0} {$k < 8} {incr k} {
  set column [expr {$k % 4}]
  set tier_y [expr {$k < 4 ? $north_tier_y : $south_tier_y}]
  place_pair [lindex $angle [expr {2 * $k}]] [lindex $angle [expr {2 * $k + 1}]] \
    [expr {$column * $angle_pair_w}] $tier_y $angle_w $angle_h
  puts "angle $k: column $column, [lindex $angle [expr {2 * $k}]]"
}

# ----------------------------------------------------------------------------
# Result buffer, northeast above the store
# ----------------------------------------------------------------------------

set result {}
set vector {}
foreach name [instances_of fakeram_256x64] {
  if {[string match *result* $name]} {
    lappend result $name
  } else {
    lappend vector $name
  }
}
if {[llength $result] != 2 || [llength $vector] != 4} {
  error "expected 2 result and 4 vector SRAMs, found [llength $result] and [llength $vector]"
}
lassign [master_size fakeram_256x64] small_w small_h

place_pair [lindex $result 0] [lindex $result 1] $store_x0 [expr {$core_h - $small_h}] $small_w $small_h

# ----------------------------------------------------------------------------
# Solver vectors, south of angle columns 2 and 3
# ----------------------------------------------------------------------------

# Each vector pair lines up with the angle pair above it, so the two channels
# form one vertical corridor instead of a closed mouth.
set vector_y [expr {$lower_strip - $small_h}]
place_pair [lindex $vector 0] [lindex $vector 1] [expr {2 * $angle_pair_w}] $vector_y $small_w $small_h
place_pair [lindex $vector 2] [lindex $vector 3] [expr {3 * $angle_pair_w}] $vector_y $small_w $small_h

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
