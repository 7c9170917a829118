# ----------------------------------------------------------------------------
# flow_test.sdc : grade's test clocks for the flow, with its setup margin
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Test clocks
# ----------------------------------------------------------------------------

# Release 1.0's test constraints of the flow hold for the grade unchanged
source constraints/flow_test.sdc

# ----------------------------------------------------------------------------
# Scan enable in capture
# ----------------------------------------------------------------------------

# Capture times scan_en as a 4 ns input against the aligned edges. Release
# 1.0's flow leaves it free, so repair never saw its hold, and one SRAM
# enable behind it (scan_en through a NOR2 to ce_in) missed hold at FF by
# 12 ps in the grade. Here it gets capture's budget, so hold repair sees it.
set scan_enable_outside [at_mean_arrival shift_clk0]
set_input_delay {*}$scan_enable_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$scan_enable_outside -min 0    -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair margin
# ----------------------------------------------------------------------------

# The layout stages repair core_clk against 10 ps more setup uncertainty than
# the specification's 27 ps. Their own extraction of the routed grade read the
# worst path 7 to 8 ps short where sign-off found it 4 to 12 ps clear, so a
# repair that stops at zero leaves the sign-off margin to chance. The
# sign-off modes and the layout check keep 27 ps.
set_clock_uncertainty -setup 37 [get_clocks core_clk]
