# The worst setup paths at the final check, for the stage margin breakdown (scripts/margin_paths.py): for each of
# the worst endpoints in 6_final_endpoint_slack.tsv, its worst path's start point and the clock arrivals of the
# launching and the capturing register at one corner, on the routed block with its extracted parasitics. A path from
# an input port launches at the register that the SDC's port budgets count from (at_mean_arrival's reference pin).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/lib/common.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_report.tcl

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_ODB)
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
set scene [lindex $::env(CORNERS) 0]
set clock $::env(CLOCK_PORT)
set count $::env(MARGIN_PATHS_COUNT)

# The worst endpoints, read from the final check's endpoint slack
set slacks {}
set handle [open $::env(REPORTS_DIR)/6_final_endpoint_slack.tsv r]
gets $handle
while { [gets $handle line] >= 0 } {
  lappend slacks [split $line "\t"]
}
close $handle
set worst [lrange [lsort -real -index 1 $slacks] 0 [expr { $count - 1 }]]

# The clock pin of a register or macro, or "" for a port
proc margin_clock_pin { pin } {
  if { [$pin is_top_level_port] } {
    return ""
  }
  set inst [get_full_name [$pin instance]]
  foreach name {CLK clk} {
    set clock_pin [sta::find_pin "$inst/$name"]
    if { $clock_pin ne "NULL" && $clock_pin ne "" } {
      return $clock_pin
    }
  }
  error "margin paths: no clock pin on $inst"
}

# The reference register of the port budgets on this clock
set reference ""
foreach {key pin} [array get ::clock_arrival::chosen] {
  if { [lindex [split $key ","] 0] eq $clock } {
    set reference $pin
  }
}
if { $reference eq "" } {
  error "margin paths: the SDC names no reference register for $clock's port budgets"
}

set out [open $::env(REPORTS_DIR)/6_final_worst_paths.tsv w]
puts $out "endpoint\tstartpoint\tlaunch_ps\tcapture_ps"
set written 0
foreach entry $worst {
  set endpoint [lindex $entry 0]
  set pin [sta::find_pin $endpoint]
  if { $pin eq "NULL" || $pin eq "" } {
    error "margin paths: no pin $endpoint"
  }
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if { $path eq "" } {
    error "margin paths: no setup path to $endpoint"
  }
  set start [get_property $path startpoint]
  set launch_pin [margin_clock_pin $start]
  if { $launch_pin eq "" } {
    set launch_pin $reference
  }
  set launch [format %.1f [clock_arrival_ps $launch_pin $clock $scene]]
  set capture [format %.1f [clock_arrival_ps [margin_clock_pin $pin] $clock $scene]]
  puts $out "$endpoint\t[get_full_name $start]\t$launch\t$capture"
  incr written
}
close $out
puts "margin paths: $written paths written"
