# ----------------------------------------------------------------------------
# pins.tcl : port placement by interface and window
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

proc window {edge begin end} {
  global core_x0 core_y0
  set offset [expr {$edge in {top bottom} ? $core_x0 : $core_y0}]
  format "%s:%.3f-%.3f" $edge [expr {$offset + $begin}] [expr {$offset + $end}]
}

# ----------------------------------------------------------------------------
# Beamformer stream, north
# ----------------------------------------------------------------------------

# Angle k enters above the channel of its column k%4, where its staging
# registers sit; the handshake shares the window of column 0.
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach k [list $column [expr {$column + 4}]] {
    for {set bit [expr {32 * $k}]} {$bit < 32 * $k + 32} {incr bit} {
      lappend names "s_axis_tdata\[$bit\]"
    }
  }
  if {$column == 0} {
    lappend names s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser
  }
  set channel_x [expr {$column * $angle_pair_w + $angle_w + $macro_halo}]
  set_io_pin_constraint -pin_names $names \
    -region [window top $channel_x [expr {$channel_x + $channel_width - 2 * $macro_halo}]]
}

# ----------------------------------------------------------------------------
# Slowness stream and AHB-Lite, south
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [port_names {m_axis_*}] \
  -region [window bottom {*}$map_window]

set_io_pin_constraint \
  -pin_names [port_names {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}] \
  -region [window bottom {*}$ahb_window]

# ----------------------------------------------------------------------------
# Clocks, resets and test, southwest corner
# ----------------------------------------------------------------------------

# Clock inputs first along the west edge, so the group muxes sit at the corner
set_io_pin_constraint -group -order \
  -pin_names [port_names {clk hclk shift_clk0 shift_clk1 shift_clk2 shift_clk3 rst_n test_mode scan_en scan_in*}] \
  -region left:0-$corner_window

set_io_pin_constraint -pin_names [port_names {scan_out*}] \
  -region bottom:0-$corner_window

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
