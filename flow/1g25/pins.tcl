# ----------------------------------------------------------------------------
# pins.tcl : grade's signal pins at release 1.0's positions
# ----------------------------------------------------------------------------

# The grade is a drop-in for release 1.0, so every signal pin takes release
# 1.0's position, layer and size from its floorplan, rather than the pin
# placer's choice for the grade's netlist, which moved 70 of them by a track
source $flow_dir/pin_positions.tcl
