# Repair route: detailed route of the nets that the routed block repair took the wires off
# The router can stop with DRT-1231, a pin without access point, on a net that the repair did not touch, and it
# stops at the same pin when run again unchanged. The make recipe then adds that pin to 5_2_eco_access.txt and runs
# this script again. A pin named once has its own net's wires taken off as well; a pin named twice has the wires
# taken off every net of its cell and of the cells within 1 um of it. The guides from the repair stage stay.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_unrouted.odb 5_1_grt.sdc

set block [ord::get_db_block]
set access_file $::env(RESULTS_DIR)/5_2_eco_access.txt
set counts [dict create]
if { [file exists $access_file] } {
  set handle [open $access_file]
  foreach line [split [read $handle] "\n"] {
    if { [string trim $line] ne "" } {
      dict incr counts $line
    }
  }
  close $handle
}

proc clear_net { net } {
  if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" } {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

set cleared 0
dict for { pin count } $counts {
  # The router names a pin as instance/terminal, with the instance name as the database holds it
  set slash [string last "/" $pin]
  if { $slash < 0 } {
    set bterm [$block findBTerm $pin]
    if { $bterm eq "NULL" } {
      error "route eco route: no port $pin"
    }
    incr cleared [clear_net [$bterm getNet]]
    puts "route eco route: port $pin named $count times, its net cleared"
    continue
  }
  set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    error "route eco route: no cell for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" } {
    error "route eco route: no pin $pin"
  }
  if { $count == 1 } {
    incr cleared [clear_net [$iterm getNet]]
    puts "route eco route: pin $pin named once, its net cleared"
    continue
  }
  if { $count > 2 } {
    error "route eco route: pin $pin has no access point with every wire beside it taken off"
  }
  set margin [$block micronsToDbu 1.0]
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $margin }]
  set y0 [expr { [$box yMin] - $margin }]
  set x1 [expr { [$box xMax] + $margin }]
  set y1 [expr { [$box yMax] + $margin }]
  set cells 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1 } {
      continue
    }
    incr cells
    foreach other_iterm [$other getITerms] {
      incr cleared [clear_net [$other_iterm getNet]]
    }
  }
  puts "route eco route: pin $pin named twice, the nets of $cells cells around it cleared"
}
puts "route eco route: [dict size $counts] pins named before, wires taken off $cleared more nets"

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1 -drc_report_iter_step 5
if { ![design_is_routed] } {
  error "route eco route: the block has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

puts "route eco route: done"
