# ----------------------------------------------------------------------------
# sse_1g25.limits.toml : sign-off limits of the 1.25 GHz grade
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000                  # twice the planned 80,000 cells

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The specification allows 3% per rail at 1.25 times the workload's power.
# Static drop is linear in current, so the bar at the workload's own power is
# 3% / 1.25 = 2.4%.
[limits]
ir_drop_pct = 2.4

[timing]
max_delay_ns = 0.8              # longest bound on a crossing or asynchronous input

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Beamformer stream, adjacent neighbor
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Slowness stream
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]

# AHB-Lite, its synchronously released reset and the interrupt, distant fabric
[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*",
             "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
load_ff   = 10.0

# Every port in test, driven and sampled by the test controller
[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads for every port in every mode
[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # supply mesh on M8 and M9

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Every SRAM is active in the sustained correlate-and-solve workload. The
# specification's SRAM figures are those of the 1.11 GHz block. An active
# SRAM's power follows its clock, so the grade counts 3.4 mW and 1.7 mW.
[power]
macro_mw.fakeram_256x128  = 3.4
macro_mw.fakeram7_2048x39 = 3.4
macro_mw.fakeram7_256x256 = 3.4
macro_mw.fakeram_256x64   = 1.7

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# A strip of 16 pairs takes 16,384 / LANES cycles: the bench's mean strip
# interval times its lane count.
[[goal]]
figure = "strip_lane_cycles"
value  = "bench_strip_cycles * bench_lanes"
max    = 16384

# The grade is a drop-in for the 1.11 GHz block: the same 3:2 die of
# 363.20 x 243.54 um, fixed at its RTL freeze at 63% utilization.
[[goal]]
figure = "die_area_um2"
max    = 88460
