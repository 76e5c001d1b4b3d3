# Constraints view of one mode for the level above

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(HANDOFF_SDC_INPUT)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(HANDOFF_SDC_OUTPUT)
puts "handoff sdc: $::env(HANDOFF_SDC_OUTPUT) done"
