# ----------------------------------------------------------------------------
# views.tcl : timing view of the block at one corner
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# One corner a session: with both loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the chip level.
set corner $::env(CORNER)
set flow_corners [list $corner]
source $flow_dir/load.tcl
set_thread_count $::env(THREADS)

read_db $::env(FINAL_ODB)
source $platform_dir/setRC.tcl
read_spef $::env(SPEF_FILE)

# The constraints carry no driving cell, which the model would count into
# every arc from the clock ports
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name sse_$corner -cell_name sse $::env(LIB_FILE)
