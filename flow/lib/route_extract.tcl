# Routed block extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_STAGE).odb 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/lib/common.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_report.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires and read them at every corner
# This session ends here without writing the database, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).spef
}

# Report the stage
report_stage_timing $::env(EXTRACT_STAGE)
write_endpoint_slack $::env(EXTRACT_STAGE) slow 500
report_clock_insertion $::env(CLOCK_PORT) slow $::env(REPORTS_DIR)/$::env(EXTRACT_STAGE)_clock_insertion.txt
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "route extract: %s corner %s setup WNS %.1f ps, hold WNS %.1f ps" $::env(EXTRACT_STAGE) $corner \
    [expr { [sta::worst_slack_scene $scene max] * 1e12 }] [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
}
puts "route extract: done"
