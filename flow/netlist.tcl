# ----------------------------------------------------------------------------
# netlist.tcl : Verilog netlist of a stage's DEF
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl

read_def $::env(DEF_FILE)

# Taps, fillers and other cells without function stay out of the netlist
write_verilog -remove_cells $tap_master $::env(NETLIST_FILE)
