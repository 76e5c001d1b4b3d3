# Final block targets
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/lib/common.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_report.tcl

# Load the routed block at one corner with its extracted parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_ODB)
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
set scene [lindex $::env(CORNERS) 0]

# Check clock insertion and skew with the macro clock pins
set failures {}
set clock $::env(CLOCK_PORT)
lassign [report_clock_insertion $clock $scene $::env(REPORTS_DIR)/6_final_clock_insertion.txt] insertion skew
report_clock_levels $clock $scene $::env(REPORTS_DIR)/6_final_clock_levels.txt
if { $insertion > $::env(CLOCK_INSERTION_MAX_PS) } {
  lappend failures [format "insertion %.1f ps is over %s ps" $insertion $::env(CLOCK_INSERTION_MAX_PS)]
}
if { $skew > $::env(CLOCK_SKEW_MAX_PS) } {
  lappend failures [format "skew %.1f ps is over %s ps" $skew $::env(CLOCK_SKEW_MAX_PS)]
}

# Check the SLVT share
if { [catch { check_vt_share $::env(SLVT_MAX_PCT) } message] } {
  lappend failures $message
}

# Keep the worst endpoints for the stage margin table
write_endpoint_slack 6_final $scene 500
puts [format "final: corner %s setup WNS %.1f ps, TNS %.1f ps" $scene \
  [expr { [sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12 }] \
  [expr { [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max] * 1e12 }]]

foreach failure $failures {
  puts "final: FAIL $failure"
}
if { [llength $failures] } {
  error "final: [llength $failures] block targets missed"
}
puts "final: block targets pass"
