# Clock tree wrap-up

source $::env(PROJECT_DIR)/flow/lib/common.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_report.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_macros.tcl
source $::env(PROJECT_DIR)/flow/lib/scan_ports.tcl
source $::env(PROJECT_DIR)/flow/lib/scan_reorder.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_split.tcl

# Hang the macro clock pins on the register tree
hang_macro_clocks $::env(MACRO_CLOCK_PIN) $::env(CLOCK_BUF_CELL) $::env(CLOCK_MACRO_SPREAD_UM)

# Give the wide register leaves a buffer a group, ahead of the balance. Buffer insertion needs parasitics that
# match the placement.
estimate_parasitics -placement
if { [split_wide_leaves $::env(CLOCK_SPLIT_CELL) $::env(CLOCK_SPLIT_SPAN_UM) $::env(CLOCK_SPLIT_GROUP_UM) \
       $::env(CLOCK_SPLIT_SINKS)] > 0 } {
  estimate_parasitics -placement
  detailed_placement
  estimate_parasitics -placement
}

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trim and pad the balance buffers
# The second pass trims again where the pads lifted the earliest sinks.
set clock $::env(CLOCK_PORT)
report_clock_insertion $clock slow $::env(REPORTS_DIR)/4_cts_clock_insertion_unbalanced.txt
foreach pass { 1 2 } {
  trim_delay_buffers $clock slow $::env(CLOCK_BALANCE_ROUNDS)
  pad_early_gates $clock slow $::env(CLOCK_BUF_CELL) $::env(CLOCK_BALANCE_ROUNDS) $::env(CLOCK_PAD_SKEW_PS)
}

# Read the constraints once more, since the port budgets follow the mean register arrival
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Reorder the chains against the built tree, ahead of hold repair
scan_reorder $::env(SCAN_CHAINS) slow $::env(SCAN_REORDER_STEP_PS) $::env(SCAN_NO_TAIL_PATTERN)
estimate_parasitics -placement
report_clock_insertion $clock slow $::env(REPORTS_DIR)/4_cts_clock_insertion.txt
write_endpoint_slack 4_cts_before_repair slow 500

# Repair setup and hold on the built tree, setup to the stage margin
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN_PS)
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the stage
report_clock_insertion $clock slow $::env(REPORTS_DIR)/4_cts_clock_insertion.txt
report_clock_levels $clock slow $::env(REPORTS_DIR)/4_cts_clock_levels.txt
report_stage_timing 4_cts
write_endpoint_slack 4_cts slow 500
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "clock finish: corner %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr { [sta::worst_slack_scene $scene max] * 1e12 }] [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
}
