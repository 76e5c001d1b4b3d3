# Last flavour swaps on the repaired route
# The nets that the repair routed again moved slack by a few ps. Swaps change no wire, so the extracted
# parasitics of the repaired route stay valid and the session writes the database back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/lib/common.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_report.tcl
source $::env(PROJECT_DIR)/flow/lib/route_vt.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
vt_report "repaired route"
vt_close $::env(ECO_SETUP_MARGIN_PS) $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_VT_ROUNDS)
vt_report "after the last swaps"
# Slew is mended before the repair route (route_eco.tcl); what that route and these swaps left is only reported
set_max_transition $::env(ECO_MAX_SLEW_PS) [current_design]
puts "route touchup: [sta::max_slew_violation_count] pins over $::env(ECO_MAX_SLEW_PS) ps of slew, left as they are"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

report_stage_timing 5_2_touchup
write_endpoint_slack 5_2_touchup slow 500
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "route touchup: corner %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr { [sta::worst_slack_scene $scene max] * 1e12 }] [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
}
puts "route touchup: done"
