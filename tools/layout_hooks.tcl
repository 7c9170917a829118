# ----------------------------------------------------------------------------
# layout_hooks.tcl : steps that use the router's own commands
# ----------------------------------------------------------------------------

# The layout scripts keep to OpenROAD's commands and call these procedures
# where the installed router offers more. Another router replaces this file.

proc hook_clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

proc hook_extraction_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

proc hook_repair_routed {hold_margin rules_file drc_report iterations} {
  repair_routed_timing \
    -hold_margin $hold_margin \
    -extract_args "-ext_model_file $rules_file" \
    -route_args "-output_drc $drc_report -droute_end_iter $iterations"
}

proc hook_even_routed_clocks {max_skew rules_file drc_report iterations} {
  repair_clock_tree \
    -max_skew $max_skew \
    -rounds 4 \
    -more_rounds \
    -extract_args "-ext_model_file $rules_file" \
    -route_args "-output_drc $drc_report -droute_end_iter $iterations"
}

proc hook_wiring_faults {} {
  return [check_wiring]
}

proc hook_route_check {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

proc hook_mend_wiring {} {
  return [finish_route]
}
