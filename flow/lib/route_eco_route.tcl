# Repair route: detailed route of the nets that the routed block repair took the wires off
# Each pass of the router also reads every routed net's wires, in windows of ROUTE_WINDOW_GCELLS global route
# cells set off from the die origin by one of ROUTE_WINDOW_OFFSETS (both in mk/flow.mk). A wire that joins a pin's shape away from all of the pin's access points, in a window
# that holds none of them, stops it with DRT-1231 (a pin without access point) on a net that the repair did not
# touch. This happens where a routed wire overlaps the pin's shape just across a window edge from the pin's access
# point. route_access.py lists such nets, and their wires come off here too. Should the router still stop, the make
# recipe adds the pin to 5_2_eco_access.txt and runs this script again, which then routes the whole block again on
# the repair stage's guides.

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

# Take the wires off the nets that join a pin away from its access points across a window edge
set access_nets_file $::env(RESULTS_DIR)/5_2_eco_access_nets.txt
if { ![file exists $access_nets_file] } {
  error "route eco route: $access_nets_file is missing"
}
set handle [open $access_nets_file]
set access_nets 0
set access_cleared 0
foreach line [split [read $handle] "\n"] {
  if { $line eq "" } {
    continue
  }
  set name [string range $line 0 [expr { [string first " " $line] - 1 }]]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "route eco route: net $name of $access_nets_file is not in the block"
  }
  incr access_nets
  incr access_cleared [clear_net $net]
}
close $handle
puts "route eco route: wires taken off $access_cleared of $access_nets nets that join a pin away from its access points"

# After a stop, every signal net's wires come off and the router starts again from the guides. Taking the wires off
# the named pin's net alone (run 009) let the route go on 40 minutes further, to the same error at the scan enable
# pin of another flop.
set cleared 0
if { [dict size $counts] > 0 } {
  foreach net [$block getNets] {
    incr cleared [clear_net $net]
  }
}
puts "route eco route: [dict size $counts] pins without access point named before, wires taken off $cleared more nets"

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
if { ![design_is_routed] } {
  error "route eco route: the block has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

puts "route eco route: done"
