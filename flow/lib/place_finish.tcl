# Placement wrap-up

# Connect the supply pins of the buffers that placement added
global_connect

# Repair setup to the placement margin
# Placement slack overstates sign-off slack by about this margin (the specification's stage margins), and the flow
# erases SETUP_SLACK_MARGIN in the placement session, so it is set here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN_PS)
repair_timing_helper -setup
detailed_placement
global_connect
estimate_parasitics -placement

# Report setup timing by corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set worst [sta::worst_slack_scene $scene max]
  set total [sta::total_negative_slack_scene_cmd $scene max]
  puts [format "place: corner %s setup WNS %.1f ps, TNS %.1f ps" $corner \
    [expr { min($worst, 0.0) * 1e12 }] [expr { $total * 1e12 }]]
}

# Show the worst setup path at the slow corner
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -format full_clock_expanded -fields {slew capacitance fanout}
