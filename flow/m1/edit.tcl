# ----------------------------------------------------------------------------
# edit.tcl : spare cells rewired on release 2.0's routed layout
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl

read_db $::env(START_ODB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Mapping table
# ----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco edit: no instance $name"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco edit: no pin $name/$pin"
  }
  return $iterm
}

set spares      {}
set connections {}
set table [open $::env(MAPPING)]
foreach line [split [read $table] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    spare {
      lappend spares [lindex $words 1]
    }
    pin {
      if {[llength $words] != 4} {
        error "eco edit: cannot read '$line'"
      }
      lappend connections [lrange $words 1 3]
    }
    default {
      error "eco edit: cannot read '$line'"
    }
  }
}
close $table

# A used spare must be one of release 2.0's, and every other cell a
# connection names must already be driven in the layout
foreach name $spares {
  if {![string match spare_* $name]} {
    error "eco edit: $name is not a spare cell"
  }
  find_inst $name
}
foreach connection $connections {
  lassign $connection name pin net
  if {[string match spare_* $name] && $name ni $spares} {
    error "eco edit: $name is wired but not listed as a used spare"
  }
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Every source is resolved before any pin moves, so that INST/PIN always
# names release 2.0's net
set targets [dict create]
foreach connection $connections {
  lassign $connection name pin source
  if {[string match new:* $source]} {
    dict set targets $source [string range $source 4 end]
    continue
  }
  if {![regexp {^(.+)/([^/]+)$} $source -> source_inst source_pin]} {
    error "eco edit: cannot read net $source"
  }
  set net [[find_iterm $source_inst $source_pin] getNet]
  if {$net eq "NULL"} {
    error "eco edit: $source drives no net"
  }
  dict set targets $source $net
}

set changed [dict create]
set created 0
foreach key [dict keys $targets] {
  if {[string match new:* $key]} {
    set name [dict get $targets $key]
    if {[$block findNet $name] ne "NULL"} {
      error "eco edit: net $name exists already"
    }
    dict set targets $key [odb::dbNet_create $block $name]
    incr created
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spares and their tie nets are dont_touch, which also bars an edit of
# their pins; the marks are lifted for the edit and set again after it
set marked {}
foreach connection $connections {
  lassign $connection name pin source
  set iterm [find_iterm $name $pin]
  foreach object [list [$iterm getInst] [$iterm getNet] [dict get $targets $source]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
}

set moved 0
foreach connection $connections {
  lassign $connection name pin source
  set iterm [find_iterm $name $pin]
  set net [dict get $targets $source]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      error "eco edit: $name/$pin is on [$net getName] already"
    }
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] $net
  incr moved
}

foreach object [lsort -unique $marked] {
  $object setDoNotTouch 1
}

# A spare whose inputs left their tie nets keeps the others tied; an input
# left open would be a fault of the table
foreach name $spares {
  foreach iterm [[find_inst $name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "eco edit: input $name/[$mterm getName] is open"
    }
  }
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Each net that gained or lost a pin is routed again whole; every other
# net keeps its wires
set names {}
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names $name
}
set list_file [open $::env(RESULTS)/changed_nets.txt w]
puts $list_file "# nets whose pins release 2.1 changes, each routed again whole"
puts $list_file [join $names "\n"]
close $list_file

puts "eco edit: [llength $spares] spares used, $moved pins connected, $created nets created, [llength $names] nets whose pins change"

write_db $::env(RESULTS)/sse.odb
