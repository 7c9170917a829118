# ----------------------------------------------------------------------------
# floorplan.tcl : grade outline, macros, taps, grid, pins and scan flops
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl

read_verilog $::env(NETLIST)
link_design sse
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is release 1.0's, so that the die, pins and bumps stay where the
# chip expects them. The utilization that the netlist gives in it is shown.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_w      [expr {double([$site_master getWidth]) / $dbu}]
set row_h       [expr {double([$site_master getHeight]) / $dbu}]

set sites $core_sites
set rows  $core_rows
set core_w [expr {$sites * $site_w}]
set core_h [expr {$rows * $row_h}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_w $core_h [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

source $flow_dir/macros.tcl

# ----------------------------------------------------------------------------
# Taps and channel keep-outs
# ----------------------------------------------------------------------------

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/channels.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $flow_dir/pdn.tcl
source $flow_dir/bumps.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source $flow_dir/pins.tcl

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_def $::env(RESULTS)/sse.def
write_db  $::env(RESULTS)/sse.odb
