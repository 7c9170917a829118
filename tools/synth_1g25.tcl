# ----------------------------------------------------------------------------
# synth_1g25.tcl : gatesyn synthesis of the 1.25 GHz grade
# ----------------------------------------------------------------------------

lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF). Flip-flops and clock gates come
# from RVT only, because scan flops launching into SRAM inputs must be RVT
# for the macros' hold at FF; logic may use LVT and SLVT where time asks.
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# SRAM views are typical only and in ns and pF, so they are read last
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# DFFHQx4 has Q but no scan twin, and the scan stage swaps DFFHQN for SDFH.
# The xp cells are barred as in the platform, because their pins crowd M1.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN*
  SDF* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers stay one for one with the RTL and keep their polarity, so that
# sign-off's register mapping and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------

read_rtl -top sse {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock muxes and clock gates are kit cells behind wrappers. Group muxes 1 to
# 3 have no readers until the scan stage splits the flip-flops into groups,
# so without this they would be dropped.
set_dont_touch [get_cells -hierarchical *.u_cell]

# ----------------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

report_results
report_estimate -path_count 4
report_design_area

write_netlist $out_dir/sse.v
