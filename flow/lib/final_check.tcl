# Final block targets: the SLVT share, and the clock arrivals that scripts/check_clock.py judges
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

# Report clock insertion and skew with the macro clock pins, and write every such pin's arrival for the clock check
# (scripts/check_clock.py, which judges them against the limits)
set failures {}
set clock $::env(CLOCK_PORT)
report_clock_insertion $clock $scene $::env(REPORTS_DIR)/6_final_clock_insertion.txt
report_clock_levels $clock $scene $::env(REPORTS_DIR)/6_final_clock_levels.txt
set handle [open $::env(REPORTS_DIR)/6_final_clock_arrivals.tsv w]
puts $handle "# clock $clock at $scene"
puts $handle "pin\tkind\tarrival_ps"
set macro_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [sta::find_pin "[$inst getName]/$::env(MACRO_CLOCK_PIN)"]
    if { $pin ne "NULL" && $pin ne "" } {
      dict set macro_pins [sta::get_full_name $pin] 1
      set arrival [clock_arrival_ps $pin $clock $scene]
      if { $arrival ne "" } {
        puts $handle [format "%s\tmacro\t%.4f" [sta::get_full_name $pin] $arrival]
      }
    }
  }
}
foreach pin [sta::all_registers -clock_pins] {
  if { [string match "ICG*" [[[$pin instance] cell] name]] || [dict exists $macro_pins [sta::get_full_name $pin]] } {
    continue
  }
  set arrival [clock_arrival_ps $pin $clock $scene]
  if { $arrival ne "" } {
    puts $handle [format "%s\tregister\t%.4f" [sta::get_full_name $pin] $arrival]
  }
}
close $handle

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
puts "final: block targets pass (SLVT share; clock arrivals written for the clock check)"
