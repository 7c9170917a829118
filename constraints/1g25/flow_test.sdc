# ----------------------------------------------------------------------------
# flow_test.sdc : grade's test clocks for the flow, with its setup margin
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Test clocks
# ----------------------------------------------------------------------------

# Release 1.0's test constraints of the flow hold for the grade unchanged
source constraints/flow_test.sdc

# ----------------------------------------------------------------------------
# Repair margin
# ----------------------------------------------------------------------------

# The layout stages repair core_clk against 10 ps more setup uncertainty than
# the specification's 27 ps. Their own extraction of the routed grade read the
# worst path 7 to 8 ps short where sign-off found it 4 to 12 ps clear, so a
# repair that stops at zero leaves the sign-off margin to chance. The
# sign-off modes and the layout check keep 27 ps.
set_clock_uncertainty -setup 37 [get_clocks core_clk]
