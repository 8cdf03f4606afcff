source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_EXTRACT_DB) 5_route.sdc
set_propagated_clock [all_clocks]
set stem $::env(FLOW_EXTRACT_STEM)

# extraction
# The platform has one set of rules, so every corner reads the same parasitics.
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(RESULTS_DIR)/$stem.spef
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
}

# timing
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/$stem.rpt
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/$stem.rpt
# sta::max_fanout_violation_count crashes on this database (signal 11), so fanout is left out.
puts [format "%s: setup slow wns %.2f tns %.2f, hold fast wns %.2f tns %.2f, slew %d cap %d" $stem \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
