# ----------------------------------------------------------------------------
# flow_test.sdc : shift clocks and test budgets for layout repair
# ----------------------------------------------------------------------------

# Read after flow.sdc by the layout stages, not by synthesis, which sizes the
# logic for the functional clocks alone.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The shift clocks reach the same trees through the group and fabric muxes.
# They are declared here so that the fabric tree and group 0 share a clock
# for hold repair, as they do in test; they never run with the functional
# clocks. They rise together as in capture, which is the harder case for
# hold between groups; in shift the stagger only adds margin.
create_clock -name shift_clk0 -period 10000 -waveform {0 5000} [get_ports shift_clk0]
create_clock -name shift_clk1 -period 10000 -waveform {0 5000} [get_ports shift_clk1]
create_clock -name shift_clk2 -period 10000 -waveform {0 5000} [get_ports shift_clk2]
create_clock -name shift_clk3 -period 10000 -waveform {0 5000} [get_ports shift_clk3]

set_clock_uncertainty -setup 300 [get_clocks shift_clk*]
set_clock_uncertainty -hold  8   [get_clocks shift_clk*]

set_clock_groups -physically_exclusive \
  -group {core_clk fabric_clk} \
  -group {shift_clk0 shift_clk1 shift_clk2 shift_clk3}

# ----------------------------------------------------------------------------
# Ports in test
# ----------------------------------------------------------------------------

# The test controller drives and samples every port with 4 ns budgets, as in
# the capture constraints, so that repair sees the ports' hold in test too.
# The scan outputs are left out: a delay on them would also tighten their
# functional bound in flow.sdc, and an output has no hold to repair.
for {set group 0} {$group < 4} {incr group} {
  set outside [at_mean_arrival shift_clk$group]
  set scan_inputs {}
  for {set chain [expr {8 * $group}]} {$chain < 8 * $group + 8} {incr chain} {
    lappend scan_inputs [get_ports scan_in\[$chain\]]
  }
  set_input_delay {*}$outside -max 4000 -add_delay $scan_inputs
  set_input_delay {*}$outside -min 0    -add_delay $scan_inputs
}

set test_outside [at_mean_arrival shift_clk0]
set test_inputs [get_ports {
  rst_n
  s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready
  hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready
}]
set test_outputs [get_ports {
  s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
  hrdata[*] hreadyout hresp irq
}]
set_input_delay  {*}$test_outside -max 4000 -add_delay $test_inputs
set_input_delay  {*}$test_outside -min 0    -add_delay $test_inputs
set_output_delay {*}$test_outside -max 4000 -add_delay $test_outputs
set_output_delay {*}$test_outside -min 0    -add_delay $test_outputs
