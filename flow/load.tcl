# ----------------------------------------------------------------------------
# load.tcl : technology, cells and macros for every stage
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}

foreach {layer resistance} $mesh_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

foreach lib $slow_libs {
  read_liberty $lib
}
