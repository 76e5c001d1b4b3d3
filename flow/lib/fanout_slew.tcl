# Slew at the loads of every signal net of more than 16 loads, at one corner, for the fan-out table
# (scripts/fanout_slew.py): the placed block with the placement estimate (FANOUT_SLEW_STAGE=3_place), or the finished
# block with its extracted parasitics (FANOUT_SLEW_STAGE=6_final). For each net it writes the number of loads, the
# slew at the driver and the largest slew at a load, in ps.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_ODB)
set stage $::env(FANOUT_SLEW_STAGE)
if { $stage eq "6_final" } {
  set ::env(SIGNOFF_MODE) 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SPEF_FILE)
  set_propagated_clock [all_clocks]
} elseif { $stage eq "3_place" } {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  utl::error FLW 941 "fanout slew: unknown stage $stage"
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set handle [open $::env(REPORTS_DIR)/${stage}_fanout_slew.tsv w]
puts $handle "net\tloads\tdriver_slew_ps\tworst_load_slew_ps"
set written 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] < 18 } {
    continue
  }
  set driver ""
  set worst ""
  set loads 0
  foreach iterm $iterms {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "NULL" || $pin eq "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { [$iterm isOutputSignal] } {
      set driver $slew
    } elseif { [$iterm isInputSignal] } {
      incr loads
      set worst [expr { $worst eq "" ? $slew : max($worst, $slew) }]
    }
  }
  if { $driver eq "" || $worst eq "" } {
    continue
  }
  puts $handle [format "%s\t%d\t%.1f\t%.1f" [$net getName] $loads $driver $worst]
  incr written
}
close $handle
puts "fanout slew: $written nets written"
