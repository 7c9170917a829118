# ----------------------------------------------------------------------------
# eco_edit.tcl : functional patch on a routed layout
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set flow_corners {SS FF}
source $flow_dir/load.tcl

read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(TEST_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $place_threads

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set prefix eco_

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Instance names hold escaped brackets; the patch and the chain file do not
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name not found"
  }
  return $inst
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets whose pins change lose their wires before the incremental route
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

set lost {}
proc reconnect {iterm net} {
  global lost
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    lappend lost $old
  }
  $iterm connect $net
  touch $net
}

set ties 0
proc resolve {reference} {
  global block db prefix ties
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${prefix}[string map {[ _ ] _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      # A port's own net feeds only its port buffer, whose output is read
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    const {
      set master [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master "${prefix}tie_$ties"]
      set net [odb::dbNet_create $block "${prefix}tie_${ties}_net"]
      [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
      lappend ::added $tie
      incr ties
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# The placement stage marks the port buffers dont_touch; the repairs below
# clear every mark, so the start's marks are kept for the later stages
set start_dont_touch [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]

# Chains of the start, by plain flip-flop names
set chains {}
set chain_file [open $::env(START_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "chain"} {
    lappend chains {}
  } elseif {[lindex $words 0] eq "flop"} {
    lset chains end [concat [lindex $chains end] [list [lindex $words 3]]]
  }
}
close $chain_file
if {[llength $chains] != 32} {
  error "eco: [llength $chains] chains read from $::env(START_CHAINS)"
}

proc chain_of {flop} {
  global chains
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set position [lsearch -exact [lindex $chains $chain] $flop]
    if {$position >= 0} {
      return [list $chain $position]
    }
  }
  return {}
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set patch_file [open $::env(ECO_PATCH)]
set patch [lsearch -all -inline -not -regexp [split [read $patch_file] "\n"] {^\s*(#|$)}]
close $patch_file

set added {}
set added_flops {}
set clock_peers [dict create]

# Gates of the new cones
foreach line $patch {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line kind name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach field [lrange $line 3 end] {
    lassign $field pin reference
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend added $inst
}

# New flip-flops as scan flip-flops; their clock, scan input and enable
# follow once they are placed
foreach line $patch {
  switch [lindex $line 0] {
    register {
      lassign $line kind name master_name
      if {![regexp {^DFFHQNx([123])_ASAP7_75t_R$} $master_name -> drive]} {
        error "eco: register $name of master $master_name has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_R] $name]
      foreach field [lrange $line 3 end] {
        lassign $field pin reference
        [$inst findITerm $pin] connect [resolve $reference]
      }
      lappend added $inst
      lappend added_flops $inst
    }
    clock {
      dict set clock_peers [lindex $line 1] [lrange $line 2 end]
    }
  }
}

# Changed roots
set reconnected 0
foreach line $patch {
  switch [lindex $line 0] {
    connect {
      lassign $line kind name pin reference
      reconnect [[find_inst $name] findITerm $pin] [resolve $reference]
      incr reconnected
    }
    port {
      # An output port keeps its port buffer, which takes the new cone
      lassign $line kind name reference
      set net [[$block findBTerm $name] getNet]
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco: output $name has no port buffer"
      }
      reconnect [[$driver getInst] findITerm A] [resolve $reference]
      incr reconnected
    }
  }
}

# Removed flip-flops leave their chain, which closes over them
set removed {}
foreach line $patch {
  if {[lindex $line 0] ne "remove"} {
    continue
  }
  set inst [find_inst [lindex $line 1]]
  set found [chain_of [plain_name $inst]]
  if {$found eq ""} {
    error "eco: removed flip-flop [lindex $line 1] is in no chain"
  }
  lassign $found chain position
  set scan_in [[$inst findITerm SI] getNet]
  set state [[$inst findITerm QN] getNet]
  foreach iterm [$state getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set port_buffer 0
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach bterm [[$output getNet] getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            set port_buffer 1
          }
        }
      }
    }
    if {[[$iterm getMTerm] getName] eq "SI" || $port_buffer} {
      reconnect $iterm $scan_in
    }
  }
  lset chains $chain [lreplace [lindex $chains $chain] $position $position]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      lappend lost [$iterm getNet]
    }
  }
  lappend removed [plain_name $inst]
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates that drive nothing any more go, and then their own drivers
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  expr {![regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set todo $lost
set seen [dict create]
while {[llength $todo]} {
  set todo [lassign $todo net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  if {![unloaded $net]} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [lindex $drivers 0]
  if {![sweepable $inst]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $other
    } else {
      lappend inputs $other
    }
  }
  if {![tcl::mathop::* {*}[lmap other $outputs {unloaded $other}]]} {
    continue
  }
  lappend removed [plain_name $inst]
  odb::dbInst_destroy $inst
  foreach other $outputs {
    dict set seen $other 1
    odb::dbNet_destroy $other
  }
  foreach other $inputs {
    touch $other
    dict unset seen $other
    lappend todo $other
  }
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells it connects to, the new
# ones included once they have a place; wide nets such as resets pull no one.
set places [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places $neighbour]} {
          lappend points [dict get $places $neighbour]
        } elseif {[dict exists $start_places [$neighbour getName]]} {
          lappend points [center $neighbour]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set places $inst [list $x $y]
    }
  }
}
foreach inst $added {
  if {![dict exists $places $inst]} {
    error "eco: no place found for [plain_name $inst]"
  }
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Every start cell is held while the new ones are legalized and repaired
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Clocks and chains of the new flip-flops
# ----------------------------------------------------------------------------

# A new flip-flop takes the leaf clock net of its nearest peer, which sets
# its shift group, and enters that group's chains between the two
# neighbours that it lengthens least. Synchronizer stages stay together.
set chains_per_group 8
foreach inst $added_flops {
  set name  [plain_name $inst]
  set point [center $inst]
  set nearest {}
  foreach peer_name [dict get $clock_peers $name] {
    set peer  [find_inst $peer_name]
    set found [chain_of [plain_name $peer]]
    if {$found eq ""} {
      continue
    }
    set gap [distance $point [center $peer]]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $peer [lindex $found 0]]
    }
  }
  if {$nearest eq ""} {
    error "eco: no chained peer for the clock of $name"
  }
  lassign $nearest gap peer peer_chain
  set clock_net [[$peer findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net

  set group [expr {$peer_chain / $chains_per_group}]
  set best {}
  for {set chain [expr {$group * $chains_per_group}]} {$chain < ($group + 1) * $chains_per_group} {incr chain} {
    set flops [lindex $chains $chain]
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
      set before [lindex $flops $position]
      set after  [lindex $flops $position+1]
      if {[regexp {sync\.stage\[} $before] || [regexp {sync\.stage\[} $after]} {
        continue
      }
      set a [center [find_inst $before]]
      set b [center [find_inst $after]]
      set cost [expr {[distance $a $point] + [distance $point $b] - [distance $a $b]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $position]
      }
    }
  }
  lassign $best cost chain position
  set before [find_inst [lindex $chains $chain $position]]
  set after  [find_inst [lindex $chains $chain $position+1]]
  set state  [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect [[$before findITerm QN] getNet]
  touch [[$before findITerm QN] getNet]
  reconnect [$after findITerm SI] $state
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  touch [[$after findITerm SE] getNet]
  lset chains $chain [linsert [lindex $chains $chain] $position+1 $name]
  puts [format "eco edit: flop %s clock %s chain %d after %s (%.1f um more chain)" \
    $name [$clock_net getName] $chain [plain_name $before] $cost]
}

# Chain file in the format of the scan stage
set out [open $::env(SCAN_CHAINS) w]
puts $out "# sse.chains : scan chains of sse in shift order"
puts $out "# parity: inversions from scan_in to the SI pin, modulo 2"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set group [expr {$chain / $chains_per_group}]
  puts $out ""
  puts $out "chain $chain"
  puts $out [format "  %-10s %s" scan_in  "scan_in\[$chain\]"]
  puts $out [format "  %-10s %s" scan_out "scan_out\[$chain\]"]
  puts $out [format "  %-10s %s" group    $group]
  puts $out [format "  %-10s %s" clock    "shift_clk$group"]
  puts $out [format "  %-10s %s" length   [llength $flops]]
  puts $out [format "  %-10s %s" out_parity [expr {[llength $flops] % 2}]]
  for {set position 0} {$position < [llength $flops]} {incr position} {
    puts $out [format "  flop %5d %d %s" $position [expr {$position % 2}] [lindex $flops $position]]
  }
  puts $out "end"
}
close $out
set lengths [lmap flops $chains {llength $flops}]

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Repair may also take out some of the new cells
set patch_count [llength $added]
set patch_names [lmap inst $added {$inst getName}]

# The new logic reads s_axis_tlast and s_axis_tuser in the cycle of the
# beat, across the 300 um between those pins and the writer. Repair may size
# and buffer only the new cells: every start cell is dont_touch as well as
# locked, since repair resized, moved and removed locked cells otherwise.
# Hold and the design rules wait for the extracted wires: on these
# estimates hold took 1,990 buffers for 10 endpoints, and repair_design 18
# buffers for 3 slews that the routed repair meets unaided.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells ${prefix}*]

global_route -start_incremental
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
global_route -end_incremental

unset_dont_touch [get_cells *]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set out [open $::env(RESULTS)/dont_touch.txt w]
foreach name $start_dont_touch {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
    puts $out $name
  }
}
close $out

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format end -group_path_count 5 -digits 1

set moved 0
set new_cells {}
set repair_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    lassign [dict get $start_places $name] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  } else {
    lappend new_cells $inst
    if {[lsearch -exact $patch_names $name] < 0} {
      incr repair_cells
    }
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set out [open $::env(RESULTS)/added.txt w]
foreach inst $new_cells {
  puts $out [plain_name $inst]
}
close $out

set out [open $::env(RESULTS)/changes.txt w]
puts $out "# changes.txt : cells that the patch adds and removes, and the nets it touches"
foreach inst $new_cells {
  puts $out "added   [plain_name $inst]"
}
foreach name $removed {
  puts $out "removed $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $out "touched [string map {\\ {}} $name]"
}
close $out

puts "eco edit: cells $patch_count added, [llength $removed] removed, $reconnected roots reconnected"
puts "eco edit: repair $repair_cells cells added, [llength $new_cells] new cells in all"
puts "eco edit: flops [llength $added_flops] added, chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "eco edit: nets [dict size $touched] touched, $destroyed wires destroyed"
puts "eco edit: moved $moved start cells"

write_db $::env(RESULTS)/sse.odb
