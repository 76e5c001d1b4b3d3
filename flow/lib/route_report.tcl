# Global route report

source $::env(PROJECT_DIR)/flow/lib/common.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_report.tcl

# Report the stage after global route repair
report_clock_insertion $::env(CLOCK_PORT) slow $::env(REPORTS_DIR)/5_1_grt_clock_insertion.txt
report_clock_levels $::env(CLOCK_PORT) slow $::env(REPORTS_DIR)/5_1_grt_clock_levels.txt
report_stage_timing 5_1_grt
write_endpoint_slack 5_1_grt slow 500
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "route report: corner %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr { [sta::worst_slack_scene $scene max] * 1e12 }] [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
}
