# ----------------------------------------------------------------------------
# routed_test.sdc : scan enable budget for repair on the routed grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Scan enable in capture
# ----------------------------------------------------------------------------

# Capture times scan_en as a 4 ns input against the aligned edges. The flow's
# test constraints leave it free, and one SRAM enable behind it (scan_en
# through a NOR2 to ce_in) missed hold at FF by 12 ps at the grade's sign-off
# (run g07). Given to placement and the tree (run g08), the same budget moved
# enough cells to leave core skew at 107 ps, so it is read only by the repair
# on the routed database.
set scan_enable_outside [at_mean_arrival shift_clk0]
set_input_delay {*}$scan_enable_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$scan_enable_outside -min 0    -add_delay [get_ports scan_en]
