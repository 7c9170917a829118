# ----------------------------------------------------------------------------
# eco_held_route.tcl : route the changed nets around held wiring
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl

read_db $::env(EDIT_ODB)
set_thread_count $place_threads

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The start's wiring as it stands, for the splice after the route
write_def $::env(RESULTS)/edited.def

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# The router moves the wires of routed nets to make room for new ones, and
# neither dont_touch nor a FIXED wire stops it. Every net that kept its
# wires through the edit therefore becomes a special net for this session,
# with the same shapes as special wires, which the router leaves alone.
# Shapes on the lower layers are indexed by bins of a micron, so that the
# nets over a pin can be found again.
set low_layers {M1 M2}
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
set bins   [dict create]
set held   0
set open   0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      incr open
    }
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via \
        [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      continue
    }
    set layer [$shape getTechLayer]
    odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    if {[$layer getName] in $low_layers} {
      for {set x [expr {[$shape xMin] / $dbu}]} {$x <= [$shape xMax] / $dbu} {incr x} {
        for {set y [expr {[$shape yMin] / $dbu}]} {$y <= [$shape yMax] / $dbu} {incr y} {
          dict lappend bins $x,$y $net
        }
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco held route: $held nets held, $open nets to route"

# A held net is released by dropping its special wires, and is then routed
# anew with the changed nets. Of the held nets over a place, the one with
# the least wire on the lower layers goes first.
set released [dict create]
proc release {net} {
  global released
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  dict set released [$net getName] 1
}

proc held_over {x_min y_min x_max y_max} {
  global bins dbu low_layers
  set nets {}
  for {set x [expr {$x_min / $dbu}]} {$x <= $x_max / $dbu} {incr x} {
    for {set y [expr {$y_min / $dbu}]} {$y <= $y_max / $dbu} {incr y} {
      if {[dict exists $bins $x,$y]} {
        lappend nets {*}[dict get $bins $x,$y]
      }
    }
  }
  set found {}
  foreach net [lsort -unique $nets] {
    if {![$net isSpecial]} {
      continue
    }
    set over 0
    set length 0
    foreach special [$net getSWires] {
      foreach sbox [$special getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni $low_layers} {
          continue
        }
        incr length [expr {max([$sbox xMax] - [$sbox xMin], [$sbox yMax] - [$sbox yMin])}]
        if {[$sbox xMin] <= $x_max && [$sbox xMax] >= $x_min &&
            [$sbox yMin] <= $y_max && [$sbox yMax] >= $y_min} {
          set over 1
        }
      }
    }
    if {$over} {
      lappend found [list $length $net]
    }
  }
  lmap item [lsort -integer -index 0 $found] {lindex $item 1}
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A new pin that held wires shut in stops the router (DRT-0073), which names
# the pins in the log and not in its error. One held net over each such pin
# is released, from a track further out when none lies on the pin, and the
# route starts again. Violations that the router leaves against held wires
# release the held nets among their sources; where only changed nets are
# sources, one held net near each violation is released to make room.
set track [expr {round(0.036 * $dbu)}]
set rounds 0
while 1 {
  incr rounds
  if {$rounds > 40} {
    error "eco held route: no clean route after [expr {$rounds - 1}] rounds"
  }
  set log_file [open $::env(LOG_FILE)]
  seek $log_file 0 end
  set log_start [tell $log_file]
  close $log_file

  global_route -congestion_report_file $::env(RESULTS)/congestion.rpt
  if {[catch {
    detailed_route \
      -output_drc $::env(RESULTS)/drc.rpt \
      -bottom_routing_layer $route_layer_bottom \
      -top_routing_layer $signal_layer_top \
      -droute_end_iter $route_iterations
  } message]} {
    flush stdout
    set log_file [open $::env(LOG_FILE)]
    seek $log_file $log_start
    set pins [regexp -all -inline {No access point for (\S+)/(\S+) } [read $log_file]]
    close $log_file
    if {[llength $pins] == 0} {
      error "eco held route: router stopped with $message"
    }
    set names {}
    foreach {match inst_name pin_name} $pins {
      set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
      for {set margin 0} {$margin <= 10 * $track} {incr margin $track} {
        set nets [held_over [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        if {[llength $nets]} {
          release [lindex $nets 0]
          lappend names [[lindex $nets 0] getName]
          break
        }
      }
    }
    puts "eco held route: round $rounds, [llength $names] nets released over [expr {[llength $pins] / 3}] pins: $names"
    if {[llength $names] == 0} {
      error "eco held route: no held net to release for $message"
    }
    continue
  }

  set report [open $::env(RESULTS)/drc.rpt]
  set text [read $report]
  close $report
  set violations [regexp -all {violation type:} $text]
  puts "eco held route: round $rounds, $violations violations"
  if {$violations == 0} {
    break
  }
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      release $net
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    set pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
    foreach {match x_min y_min x_max y_max} [regexp -all -inline $pattern $text] {
      set nets [held_over [expr {round($x_min * $dbu) - 2 * $track}] [expr {round($y_min * $dbu) - 2 * $track}] \
        [expr {round($x_max * $dbu) + 2 * $track}] [expr {round($y_max * $dbu) + 2 * $track}]]
      if {[llength $nets]} {
        release [lindex $nets 0]
        lappend names [[lindex $nets 0] getName]
      }
    }
  }
  puts "eco held route: round $rounds, [llength $names] nets released by the violations: $names"
  if {[llength $names] == 0} {
    error "eco held route: $violations violations left and no held net near them"
  }
}

set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "eco held route: $routed nets routed, [dict size $released] of them released, $unrouted unrouted"
puts "eco held route: released [lsort [dict keys $released]]"

write_def $::env(RESULTS)/held.def
