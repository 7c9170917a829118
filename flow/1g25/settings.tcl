# ----------------------------------------------------------------------------
# settings.tcl : layout settings of the 1.25 GHz grade by stage
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_256x256}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# One list per corner; the SRAMs have one typical view for both
proc corner_libs {corner} {
  global lib_dir macro_masters
  set libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach macro $macro_masters {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}

set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# Cells that repair may not add: no scan twin for DFFHQx4, and xp cells
# crowd M1 pin access
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFLQN* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The grade is a drop-in for release 1.0, so its core is release 1.0's,
# 358.88 x 239.22 um in a die of 363.20 x 243.54 um, and not computed from
# the netlist. utilization and aspect_ratio are the targets that the
# floorplan check holds the grade's netlist to in that core.
set site             asap7sc7p5t
set core_sites       6646
set core_rows        886
set utilization      0.63
set aspect_ratio     1.5
set core_margin      2.16
set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# Macro keep-outs: halo around every macro, and the channel between the two
# macros of a facing pair, whose logic sits in it. Channel rows are only 10 um
# wide, so they rely on tap cells as end caps and on channels.tcl.
set macro_halo       1.0
set channel_width    12.0
set macro_grid_y     2.16
set mouth_depth      8.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# layer   width   pitch   offset
set grid_m5 {0.120   5.40   1.00}
set grid_m6 {0.288   5.40   1.50}
set grid_m7 {0.544  10.80   3.00}
set grid_m8 {2.000   6.40   1.60}
set grid_m9 {2.000   6.40   1.60}

# Via arrays between stacked straps at the cut pitches the rule deck accepts
set cut_pitch_m6_m7  0.078
set cut_pitch_m8_m9  0.114

# Supply mesh resistance per um from the extraction rules; the platform's
# RC script leaves M8 and M9 at zero, which stops grid analysis
set mesh_rc          {M8 8.4e-3 M9 8.9e-3}

# One bump array over the block, VDD and VSS in a checkerboard. A pad joins
# each strap under it along its whole width, so the strap is fed at points
# a feed step apart across the pad.
set bump_pitch       50.0
set bump_pad_width   20.0
set bump_feed_step   4.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set ahb_window           {45.0  125.0}
set map_window           {140.0 220.0}
set corner_window        40.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers        M1-M7
set signal_layer_bottom  M2
set signal_layer_top     M7
set clock_layer_bottom   M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density        0.70
set place_threads        [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set clock_mux_pattern  {u_clock_root.*.u_cell}
set clock_ports        {clk hclk shift_clk0 shift_clk1 shift_clk2 shift_clk3}
set clock_port_cell    BUFx12f_ASAP7_75t_SL
set clock_gate_master  ICGx1_ASAP7_75t_R

# SLVT throughout the trees: an RVT or LVT trunk cannot reach the far corner
# within the insertion budget
set clock_root_cell    BUFx16f_ASAP7_75t_SL
set clock_tree_cell    BUFx12f_ASAP7_75t_SL
set clock_cells        {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew     25
set clock_trunk_layer  M7
set clock_trunk_layers M4:M7

# Delay cells that bring early trees up to the latest one
set clock_delay_cell   BUFx2_ASAP7_75t_SL
set clock_balance_step 6

# What one delay cell at a mux adds to its tree's mean, as measured on
# global routes
set clock_delay_step   15.5

# Skew limit for evening out the routed trees, late against early arrivals
# with the derates, which reads about 12 ps above the late spread of the
# core flip-flops
set routed_clock_skew  45

# Hold repair aims this far past zero at both corners
set hold_margin        5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_layer_bottom   M2
set route_iterations     64

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups of spare cells for a fix in metal alone, on a grid of columns by
# rows over the core. Each group takes the free rows nearest its grid point,
# in a box of the given width, and its inputs are tied low through its own
# tie cells of at most spare_tie_loads loads each.
set spare_grid       {6 4}
set spare_box_width  6.0
set spare_tie_loads  24

# Spares of every group by function, RVT masters. The buffers come to 96,
# against the 58 repair buffers of release 1.1's change, and the commonest
# cone cells stand two or three to a group, so that a change of that size
# finds them within about one group pitch.
set spare_cells {
  AO32x1    3
  INVx1     3
  AND2x2    2
  OAI22x1   1
  OR2x2     1
  AND3x1    1
  OR3x1     1
  AOI21x1   1
  MAJx2     1
  OA21x2    1
  AND4x1    1
  AO221x1   1
  OR4x1     1
  OA211x2   1
  NOR2x1    1
  AO21x1    1
  XOR2x2    1
  OA331x1   1
  NAND2x1   1
  AO332x1   1
  OR5x1     1
  AO331x1   1
  SDFHx1    1
  BUFx2     2
  BUFx4     2
  TIEHIx1   1
  TIELOx1   1
}

# Cells of release 1.1's copied cones by function. The spares of every
# function must come to spare_cone_factor times its count here.
set spare_cone_factor 1.5
set spare_cone_cells {
  AO32x1   32
  INVx1    21
  AND2x2   13
  OAI22x1   8
  OR2x2     8
  AND3x1    6
  OR3x1     5
  AOI21x1   5
  MAJx2     5
  OA21x2    4
  AND4x1    4
  AO221x1   4
  OR4x1     3
  OA211x2   3
  NOR2x1    3
  AO21x1    3
  XOR2x2    2
  OA331x1   2
  NAND2x1   2
  AO332x1   2
  OR5x1     1
  AO331x1   1
  SDFHx1    2
}
