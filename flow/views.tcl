# ----------------------------------------------------------------------------
# views.tcl : timing and abstract views for chip integration
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# One corner a session: with both loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the chip level.
set corner $::env(CORNER)
set flow_corners [list $corner]
source $flow_dir/load.tcl

read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(SPEF_FILE)

write_timing_model -library_name sse_$corner -cell_name sse $::env(RESULTS)/sse_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/sse.lef
}
