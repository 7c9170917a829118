# ----------------------------------------------------------------------------
# load.tcl : technology, cells and macros for every stage
# ----------------------------------------------------------------------------

source $::env(LAYOUT_HOOKS)

# The stages that build the database read the cells with keep-outs around
# their own V1 cuts, which cell_lefs.py writes into the build folder; the
# later stages take them from the database
read_lef $tech_lef
foreach lef $cell_lefs {
  if {[info exists ::env(CELL_LEF_DIR)]} {
    set lef $::env(CELL_LEF_DIR)/[file tail $lef]
  }
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}

foreach {layer resistance} $mesh_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# Stages after the clock tree time both corners; earlier ones the slow one
if {![info exists flow_corners]} {
  set flow_corners {SS}
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_libs $flow_corners] {
    read_liberty $lib
  }
}
