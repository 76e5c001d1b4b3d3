# Placement wrap-up

# Connect the supply pins of the buffers that placement added
global_connect

# Remove chains of setup repair buffers in series
# repair_timing can string buffers of one load each behind one another, each isolating the next. On run 017's first
# placement it hung 49 of them on the hold loop of an intake register, which then missed setup by 27 ps. A chain of
# min_length or more keeps its first buffer, and the others go.
proc remove_series_buffers {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if { ![string match "rebuffer*" [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 1 } {
      set load [[lindex $loads 0] getInst]
      if { [string match "rebuffer*" [$load getName]] } {
        dict set next [$inst getName] [$load getName]
        dict set has_previous [$load getName] 1
      }
    }
  }
  set names {}
  set chains 0
  dict for {first successor} $next {
    if { [dict exists $has_previous $first] } {
      continue
    }
    set chain [list $successor]
    while { [dict exists $next [lindex $chain end]] } {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if { [llength $chain] + 1 >= $min_length } {
      incr chains
      lappend names {*}$chain
    }
  }
  puts "place: [llength $names] repair buffers removed from $chains series chains of $min_length or more"
  if { [llength $names] > 0 } {
    remove_buffers {*}$names
  }
}

# Repair setup to the placement margin
# Placement slack overstates sign-off slack by about this margin (the specification's stage margins), and the flow
# erases SETUP_SLACK_MARGIN in the placement session, so it is set here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN_PS)
repair_timing_helper -setup
remove_series_buffers 4
estimate_parasitics -placement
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
