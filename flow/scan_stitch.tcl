# ----------------------------------------------------------------------------
# scan_stitch.tcl : shift groups, scan chains and scan enable tree
# ----------------------------------------------------------------------------

# Sourced right after global placement, before repair and legalization. The
# variables live in their own namespace so that the caller's stay untouched.
namespace eval scan_stitch {

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set groups 4
set chains_per_group 8

if {![info exists ::env(SCAN_CHAINS)]} {
  error "scan stitch: SCAN_CHAINS names no chain file"
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Instance names hold escaped brackets; the chain file and the netlist do not
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc center {inst} {
  variable dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Angle around the clock root: 0 along the south edge, rising to the north
proc angle {point} {
  variable origin
  expr {atan2([lindex $point 1] - [lindex $origin 1], [lindex $point 0] - [lindex $origin 0])}
}

proc radius {point} {
  variable origin
  expr {hypot([lindex $point 1] - [lindex $origin 1], [lindex $point 0] - [lindex $origin 0])}
}

proc group_of {key} {
  variable cuts
  set group 0
  foreach cut $cuts {
    if {$key >= $cut} {
      incr group
    }
  }
  return $group
}

proc output_net {inst term} {
  variable block
  set iterm [$inst findITerm $term]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name $inst]_$term"]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A tie cell or driver left without loads goes, with its net
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Splits {x y payload} items in halves across their longer side until no
# part holds more than limit items.
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half   [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Shortens an ordered chain of units by reversing stretches of up to 16
# units wherever that saves wire; both ends stay in place.
proc untangle {units} {
  variable flop_points
  set points [lmap unit $units {dict get $flop_points [lindex $unit 2 0]}]
  set count  [llength $points]
  for {set pass 0} {$pass < 4} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set last [expr {min($i + 16, $count - 2)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set a [lindex $points $i]
        set b [lindex $points $i+1]
        set c [lindex $points $j]
        set d [lindex $points $j+1]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d] - 1e-6} {
          set points [lreplace $points $i+1 $j {*}[lreverse [lrange $points $i+1 $j]]]
          set units  [lreplace $units  $i+1 $j {*}[lreverse [lrange $units  $i+1 $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $units
}

# Fills consecutive parts of key-sorted units up to each part's size; a unit
# is never split. Returns the part index of every unit.
proc fill_parts {units sizes} {
  set part   0
  set count  0
  set result {}
  foreach unit $units {
    while {$part < [llength $sizes] - 1 && $count >= [lindex $sizes $part]} {
      incr part
      set count 0
    }
    lappend result $part
    incr count [llength [lindex $unit 2]]
  }
  return $result
}

proc range {count} {
  set values {}
  for {set value 0} {$value < $count} {incr value} {
    lappend values $value
  }
  return $values
}

proc even_sizes {total parts} {
  lmap part [range $parts] {
    expr {($part + 1) * $total / $parts - $part * $total / $parts}
  }
}

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

set group_nets {}
set group_muxes {}
for {set group 0} {$group < $groups} {incr group} {
  set mux [$block findInst "u_clock_root.g_group\[$group\].u_mux.u_cell"]
  if {$mux eq "NULL"} {
    error "scan stitch: group mux $group not found"
  }
  lappend group_muxes $mux
  lappend group_nets [output_net $mux Y]
}
set fabric_mux [$block findInst u_clock_root.u_fabric_mux.u_cell]
if {$fabric_mux eq "NULL"} {
  error "scan stitch: fabric mux not found"
}
set fabric_net [output_net $fabric_mux Y]
set origin     [center [lindex $group_muxes 0]]

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# Flip-flops with an SI pin are chained. Other sinks of the group 0 net only
# move to their region's group: clock gates with their flops, SRAM clock
# pins, and any flip-flop without a scan twin.
set flop_points {}
set fabric_flops {}
set core_flops {}
set clusters {}
set region_sinks {}
set plain_flops {}

foreach iterm [[lindex $group_nets 0] getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set members {}
    foreach load [[output_net $inst GCLK] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set flop [$load getInst]
      if {[$flop findITerm SI] eq "NULL"} {
        error "scan stitch: [plain_name $flop] behind [plain_name $inst] is no scan flip-flop"
      }
      lappend members $flop
      dict set flop_points $flop [center $flop]
    }
    lappend clusters [list $inst $iterm $members]
  } elseif {[$master isBlock]} {
    lassign [$iterm getAvgXY] found x y
    lappend region_sinks [list $iterm [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  } elseif {[$inst findITerm SI] ne "NULL"} {
    lappend core_flops $inst
    dict set flop_points $inst [center $inst]
  } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend region_sinks [list $iterm [center $inst]]
    lappend plain_flops [plain_name $inst]
  } else {
    error "scan stitch: unexpected load [plain_name $inst] on the group 0 clock"
  }
}

foreach iterm [$fabric_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[$inst findITerm SI] eq "NULL"} {
    error "scan stitch: unexpected load [plain_name $inst] on the fabric clock"
  }
  lappend fabric_flops $inst
  dict set flop_points $inst [center $inst]
}

set flop_total [dict size $flop_points]
set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_total
  }
}
if {$scan_total != $flop_total} {
  error "scan stitch: $scan_total scan flip-flops, $flop_total on the group 0, gated and fabric clocks"
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A unit is {key radius flops} and moves whole. Synchronizer stages form one
# unit in stage order, so that the first stage feeds only its own second
# stage and no chain ends on it.
proc make_units {flops} {
  variable flop_points
  set syncs  {}
  set units  {}
  foreach flop $flops {
    if {[regexp {^(.*sync)\.stage\[([0-9]+)\]} [plain_name $flop] -> prefix stage]} {
      dict set syncs $prefix $stage $flop
    } else {
      set point [dict get $flop_points $flop]
      lappend units [list [angle $point] [radius $point] [list $flop]]
    }
  }
  dict for {prefix stages} $syncs {
    set ordered [lmap stage [lsort -integer [dict keys $stages]] {dict get $stages $stage}]
    set point [dict get $flop_points [lindex $ordered 0]]
    lappend units [list [angle $point] [radius $point] $ordered]
  }
  return $units
}

set free_units   [lsort -real -index 0 [make_units $core_flops]]
set fabric_units [make_units $fabric_flops]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Four sectors around the clock root at the southwest corner, of equal
# flip-flop count: group 0 along the south edge, group 3 along the west edge.
# Each sector runs from the corner to the far edges, so the four trees reach
# alike. Fabric flip-flops count first in group 0. A clock gate's cluster
# stands at its flip-flops' median angle and joins the group whose share of
# the angle order its boundary lands closer to; the other flip-flops then
# fill each group to its share in angle order.
proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

set targets [even_sizes $flop_total $groups]
set order   $free_units
foreach cluster $clusters index [range [llength $clusters]] {
  set keys [lmap flop [lindex $cluster 2] {angle [dict get $flop_points $flop]}]
  lappend order [list [median $keys] 0 [lindex $cluster 2] $index]
}
set order [lsort -real -index 0 $order]

set cluster_groups [lrepeat [llength $clusters] 0]
set needs   $targets
set filled  [llength $fabric_flops]
set group   0
set border  [lindex $targets 0]
foreach unit $order {
  set size [llength [lindex $unit 2]]
  while {$group < $groups - 1 && $filled + $size > $border
         && abs($filled + $size - $border) > abs($filled - $border)} {
    incr group
    incr border [lindex $targets $group]
  }
  if {[llength $unit] == 4} {
    lset cluster_groups [lindex $unit 3] $group
    lset needs $group [expr {[lindex $needs $group] - $size}]
  }
  incr filled $size
}
lset needs 0 [expr {[lindex $needs 0] - [llength $fabric_flops]}]

set free_groups [fill_parts $free_units $needs]
set cuts {}
for {set group 1} {$group < $groups} {incr group} {
  set first [lsearch -exact $free_groups $group]
  lappend cuts [expr {$first < 0 ? 1e9 : [lindex $free_units $first 0]}]
}

set group_units [dict create]
foreach unit $free_units group $free_groups {
  dict lappend group_units $group $unit
}
dict lappend group_units 0 {*}$fabric_units
foreach cluster $clusters group $cluster_groups {
  foreach flop [lindex $cluster 2] {
    set point [dict get $flop_points $flop]
    dict lappend group_units $group [list [angle $point] [radius $point] [list $flop]]
  }
}

# ----------------------------------------------------------------------------
# Clock pins to the group nets
# ----------------------------------------------------------------------------

set moved 0
foreach cluster $clusters group $cluster_groups {
  if {$group != 0} {
    reconnect [lindex $cluster 1] [lindex $group_nets $group]
    incr moved
  }
}
foreach unit $free_units group $free_groups {
  if {$group != 0} {
    foreach flop [lindex $unit 2] {
      reconnect [$flop findITerm CLK] [lindex $group_nets $group]
      incr moved
    }
  }
}
# An SRAM joins the group that clocks most of the flip-flops feeding its
# inputs, so that its clock pin and those launches share one tree; without
# such flip-flops it takes the sector of its clock pin.
set flop_groups {}
foreach unit $free_units group $free_groups {
  foreach flop [lindex $unit 2] {
    dict set flop_groups $flop $group
  }
}
foreach flop $fabric_flops {
  dict set flop_groups $flop 0
}
foreach cluster $clusters group $cluster_groups {
  foreach flop [lindex $cluster 2] {
    dict set flop_groups $flop $group
  }
}

proc feeder_groups {net depth} {
  variable flop_groups
  if {$net eq "NULL" || $depth > 3} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $flop_groups $inst]} {
      return [list [dict get $flop_groups $inst]]
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[feeder_groups [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set sram_groups [lrepeat $groups 0]
set sram_by_feeders 0
foreach sink $region_sinks {
  lassign $sink iterm point
  set inst  [$iterm getInst]
  set group [group_of [angle $point]]
  if {[[$inst getMaster] isBlock]} {
    set votes [lrepeat $groups 0]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] ne "CLOCK"} {
        foreach feeder [feeder_groups [$input getNet] 0] {
          lset votes $feeder [expr {[lindex $votes $feeder] + 1}]
        }
      }
    }
    set most [tcl::mathfunc::max {*}$votes]
    if {$most > 0 && [llength [lsearch -all -exact $votes $most]] == 1} {
      set group [lsearch -exact $votes $most]
      incr sram_by_feeders
    }
    lset sram_groups $group [expr {[lindex $sram_groups $group] + 1}]
  }
  if {$group != 0} {
    reconnect $iterm [lindex $group_nets $group]
    incr moved
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each group is cut into eight sectors of equal count, one chain each. A
# chain runs out from the corner through the upper half of its sector and
# back through the lower half, so that both ends sit near the scan ports,
# and is then untangled locally.
set chains {}
for {set group 0} {$group < $groups} {incr group} {
  set units [lsort -real -index 0 [dict get $group_units $group]]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set parts [fill_parts $units [even_sizes $total $chains_per_group]]
  for {set part 0} {$part < $chains_per_group} {incr part} {
    set members {}
    foreach unit $units index $parts {
      if {$index == $part} {
        lappend members $unit
      }
    }
    set half [expr {[llength $members] / 2}]
    set outward [lsort -real -increasing -index 1 [lrange $members $half end]]
    set inward  [lsort -real -decreasing -index 1 [lrange $members 0 $half-1]]
    set flops {}
    foreach unit [untangle [concat $outward $inward]] {
      lappend flops {*}[lindex $unit 2]
    }
    lappend chains $flops
  }
}

set scan_enable [$block findNet scan_en]
set chain_wire  0.0

foreach flops $chains chain [range [llength $chains]] {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: ports of chain $chain not found"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  lassign [$scan_in getFirstPinLocation] found x y
  set previous [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach flop $flops {
    reconnect [$flop findITerm SI] $net
    set net   [output_net $flop QN]
    set point [dict get $flop_points $flop]
    set chain_wire [expr {$chain_wire + abs([lindex $point 0] - [lindex $previous 0]) \
      + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }

  # The synthesized tie-off of scan_out keeps its port buffer, which now
  # takes the chain's last QN.
  set port_net [$scan_out getNet]
  set driver "NULL"
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]
      && [llength [$port_net getITerms]] == 1} {
    set tie_net [[$driver findITerm A] getNet]
    reconnect [$driver findITerm A] $net
    remove_unloaded $tie_net
  } else {
    if {$port_net ne "NULL"} {
      $scan_out disconnect
      remove_unloaded $port_net
    }
    set port_name "scan_out\[$chain\]"
    if {[$block findNet $port_name] ne "NULL"} {
      set port_name "scan_out_$chain"
    }
    set port_net [odb::dbNet_create $block $port_name]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$scan_out getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  lassign [$scan_out getFirstPinLocation] found x y
  set chain_wire [expr {$chain_wire + abs($x / double($dbu) - [lindex $previous 0]) \
    + abs($y / double($dbu) - [lindex $previous 1])}]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# One tree a group: leaf buffers over at most 32 SE pins, then levels of at
# most 16 until one root, which the port drives. SRAM enable gating stays on
# the port net.
set leaf_master   [$db findMaster BUFx4_ASAP7_75t_R]
set branch_master [$db findMaster BUFx8_ASAP7_75t_R]
set root_master   [$db findMaster BUFx12_ASAP7_75t_R]
set tree_buffers  0

for {set group 0} {$group < $groups} {incr group} {
  set loads {}
  for {set chain [expr {$group * $chains_per_group}]} {$chain < ($group + 1) * $chains_per_group} {incr chain} {
    foreach flop [lindex $chains $chain] {
      set iterm [$flop findITerm SE]
      $iterm disconnect
      lappend loads [list {*}[dict get $flop_points $flop] $iterm]
    }
  }

  set level 0
  set limit 32
  set master $leaf_master
  while {1} {
    set parts [bisect $loads $limit]
    if {[llength $parts] == 1} {
      set master $root_master
    }
    set next {}
    foreach part $parts index [range [llength $parts]] {
      set name "scan_enable_g${group}_l${level}_$index"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set net    [odb::dbNet_create $block $name]
      set xs [lmap item $part {lindex $item 0}]
      set ys [lmap item $part {lindex $item 1}]
      set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      # Sit on the load nearest the centroid, which is never on a macro
      set best [lindex [lsort -real -index 0 [lmap item $part {
        list [expr {abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}] $item
      }]] 0 1]
      $buffer setLocation [expr {round([lindex $best 0] * $dbu)}] [expr {round([lindex $best 1] * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      foreach item $part {
        [lindex $item 2] connect $net
      }
      lappend next [list [lindex $best 0] [lindex $best 1] [$buffer findITerm A]]
      incr tree_buffers
    }
    if {[llength $parts] == 1} {
      [lindex $next 0 2] connect $scan_enable
      break
    }
    set loads  $next
    set limit  16
    set master $branch_master
    incr level
  }
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# The parity of a flip-flop is the count of inversions, modulo 2, from the
# chain's scan_in port to its SI pin: every QN before it inverts once.
file mkdir [file dirname $::env(SCAN_CHAINS)]
set out [open $::env(SCAN_CHAINS) w]
puts $out "# sse.chains : scan chains of sse in shift order"
puts $out "# parity: inversions from scan_in to the SI pin, modulo 2"
foreach flops $chains chain [range [llength $chains]] {
  set group [expr {$chain / $chains_per_group}]
  puts $out ""
  puts $out "chain $chain"
  puts $out [format "  %-10s %s" scan_in  "scan_in\[$chain\]"]
  puts $out [format "  %-10s %s" scan_out "scan_out\[$chain\]"]
  puts $out [format "  %-10s %s" group    $group]
  puts $out [format "  %-10s %s" clock    "shift_clk$group"]
  puts $out [format "  %-10s %s" length   [llength $flops]]
  puts $out [format "  %-10s %s" out_parity [expr {[llength $flops] % 2}]]
  foreach flop $flops position [range [llength $flops]] {
    puts $out [format "  flop %5d %d %s" $position [expr {$position % 2}] [plain_name $flop]]
  }
  puts $out "end"
}
close $out

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lengths [lmap flops $chains {llength $flops}]
for {set group 0} {$group < $groups} {incr group} {
  set count 0
  foreach flops [lrange $chains [expr {$group * $chains_per_group}] [expr {($group + 1) * $chains_per_group - 1}]] {
    incr count [llength $flops]
  }
  puts [format "scan group %d: %d flip-flops, %d SRAM clock pins, sector from %.1f deg" \
    $group $count [lindex $sram_groups $group] \
    [expr {$group == 0 ? -90.0 : [lindex $cuts $group-1] * 180.0 / acos(-1)}]]
}
puts [format "scan chains: %d, lengths %d to %d, %d flip-flops, %.0f um of chain wire" \
  [llength $chains] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  $flop_total $chain_wire]
puts "scan clocks: $moved clock pins moved, [llength $clusters] clock gates, [llength $plain_flops] flip-flops without scan, $sram_by_feeders SRAMs placed by their feeders"
puts "scan enable: $tree_buffers buffers"

}
