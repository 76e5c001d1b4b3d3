# Constraints view of one mode for the level above

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(HANDOFF_SDC_INPUT)
set_propagated_clock [all_clocks]
set path $::env(RESULTS_DIR)/$::env(HANDOFF_SDC_OUTPUT)
write_sdc -no_timestamp $path

# Sort the macros' derate lines
# write_sdc lists the derates of library cells in an order that changes from one session to the next, and the
# committed view is compared as text with each new build.
set file [open $path]
set lines [split [read -nonewline $file] "\n"]
close $file
set derates [lsort [lsearch -all -inline -glob $lines "set_timing_derate * \\\[get_lib_cells *"]]
set file [open $path w]
foreach line $lines {
  if {[string match "set_timing_derate * \\\[get_lib_cells *" $line]} {
    set derates [lassign $derates line]
  }
  puts $file $line
}
close $file
puts "handoff sdc: $::env(HANDOFF_SDC_OUTPUT) done"
