# ----------------------------------------------------------------------------
# flow.sdc : grade clocks for synthesis, placement and repair
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk   -period 800  [get_ports clk]
create_clock -name fabric_clk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode and scan_en are left free, unlike in the sign-off modes. With
# test_mode held at 1 the timer passes no edge through a clock gate, so repair
# would leave the gated flip-flops in test untouched; a free scan_en lets the
# scan links get their hold repair here.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]

set_load 4  [all_outputs]
set_load 10 $ahb_outputs

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they carry twice the margin
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_256x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Beamformer stream, core_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set stream_outputs [get_ports s_axis_tready]

set_input_delay  {*}$core_outside -max 360 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 360 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# Slowness stream, core_clk
# ----------------------------------------------------------------------------

set map_inputs  [get_ports m_axis_tready]
set map_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

set_input_delay  {*}$core_outside -max 405 $map_inputs
set_input_delay  {*}$core_outside -min 0   $map_inputs
set_output_delay {*}$core_outside -max 405 $map_outputs
set_output_delay {*}$core_outside -min 0   $map_outputs

# ----------------------------------------------------------------------------
# AHB-Lite, fabric_clk
# ----------------------------------------------------------------------------

set fabric_outside [at_mean_arrival fabric_clk]

set_input_delay  {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous to every clock and enters only its synchronizer, so
# only its delay to the first stage is bounded.
set functional_clocks [get_clocks {core_clk fabric_clk}]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $functional_clocks

# No hold relation exists for an asynchronous input
set_false_path -hold -from [get_ports rst_n] -to $functional_clocks

# ----------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ----------------------------------------------------------------------------

# Configuration, kernel words and status cross by request and acknowledge
# through synchronizers, so data paths need only arrive within a core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# With scan_en at 0 the scan inputs are not selected, yet the check at SI is
# unconditional; bound them as asynchronous inputs instead of a budget.
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_in[*]] -to $functional_clocks

# A scan input carries no functional data, so it has no hold relation
set_false_path -hold -from [get_ports scan_in[*]] -to $functional_clocks

# Scan outputs carry chain tails that nothing samples in this mode; bound
# them as asynchronous outputs so that the chain tails stay short.
set_max_delay 800 -ignore_clock_latency -from $functional_clocks -to [get_ports scan_out[*]]

# Nothing samples a scan output in this mode, so it has no hold relation
set_false_path -hold -from $functional_clocks -to [get_ports scan_out[*]]
