# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to the M9 bump mesh
# ----------------------------------------------------------------------------

source $flow_dir/supply.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

foreach {layer setting} [list M5 $grid_m5 M6 $grid_m6 M7 $grid_m7 M8 $grid_m8 M9 $grid_m9] {
  lassign $setting width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The macros' supply pins run along M4 across the whole macro. M5 straps at
# the core pitch pick them up and join the core grid's M6.
define_pdn_grid -name sram -macro -cells $macro_masters -halo $macro_halo -voltage_domains CORE

lassign $grid_m5 width pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
