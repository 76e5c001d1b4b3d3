# Repair route: detailed route of the nets that the routed block repair took the wires off
# The router can stop with DRT-1231, a pin without access point, on a net that the repair did not touch, and it
# stops at the same pin when run again unchanged. The make recipe then adds that pin to 5_2_eco_access.txt and runs
# this script again, which then routes the whole block again on the repair stage's guides.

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
