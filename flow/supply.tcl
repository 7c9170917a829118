# ----------------------------------------------------------------------------
# supply.tcl : supply pins of every instance to VDD and VSS
# ----------------------------------------------------------------------------

# Cells made after the floorplan (scan flops, tree and repair buffers,
# fillers) join the supplies only when this runs again.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
