# ----------------------------------------------------------------------------
# capture.sdc : scan capture, clock mux selects held
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name shift_clk0 -period 10000 -waveform {0 5000} [get_ports shift_clk0]
create_clock -name shift_clk1 -period 10000 -waveform {0 5000} [get_ports shift_clk1]
create_clock -name shift_clk2 -period 10000 -waveform {0 5000} [get_ports shift_clk2]
create_clock -name shift_clk3 -period 10000 -waveform {0 5000} [get_ports shift_clk3]

set shift_clocks [get_clocks shift_clk*]

set_clock_uncertainty -setup 300 $shift_clocks
set_clock_uncertainty -hold  8   $shift_clocks

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift clocks through the group and fabric muxes. Their selects are held
# in place of the test_mode port, since a timer may pass no clock edge
# through a clock gate whose SE is held at 1, which would leave every
# flip-flop behind a gate without a clock. SE stays free, so the gates pass
# the clock as they do with test_mode at 1, and test_mode is timed below as
# a test input.
set clock_muxes [get_cells -filter "full_name =~ u_clock_root.* && ref_name =~ AO22*"]

# Shift clock side selected
set_case_analysis 1 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == B2"]

# Core and fabric clock side deselected
set_case_analysis 0 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == A2"]

# scan_en is left free: it changes only in a cycle without shift pulses, and
# is timed below as a 4 ns input against the aligned capture edges.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [all_outputs]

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
# Scan chains, shift_clk0 to shift_clk3
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Chain c shifts in group c/8
for {set group 0} {$group < 4} {incr group} {
  set outside [at_mean_arrival shift_clk$group]
  set scan_inputs  {}
  set scan_outputs {}
  for {set chain [expr {8 * $group}]} {$chain < 8 * $group + 8} {incr chain} {
    lappend scan_inputs  [get_ports scan_in\[$chain\]]
    lappend scan_outputs [get_ports scan_out\[$chain\]]
  }
  set_input_delay  {*}$outside -max 4000 $scan_inputs
  set_input_delay  {*}$outside -min 0    $scan_inputs
  set_output_delay {*}$outside -max 4000 $scan_outputs
  set_output_delay {*}$outside -min 0    $scan_outputs
}

# ----------------------------------------------------------------------------
# Functional and control ports, shift_clk0
# ----------------------------------------------------------------------------

# The capture edges are aligned, so one clock serves every group
set group0_outside [at_mean_arrival shift_clk0]

set test_inputs [get_ports {
  rst_n test_mode scan_en
  s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready
  hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready
}]
set test_outputs [get_ports {
  s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
  hrdata[*] hreadyout hresp irq
}]

set_input_delay  {*}$group0_outside -max 4000 $test_inputs
set_input_delay  {*}$group0_outside -min 0    $test_inputs
set_output_delay {*}$group0_outside -max 4000 $test_outputs
set_output_delay {*}$group0_outside -min 0    $test_outputs
