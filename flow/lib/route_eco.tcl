# Routed block repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Read the extracted detailed route at every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_drt.spef
}
lassign [snapshot] cells_before nets_before

# Route globally again, so that only the nets touched below are routed again
source $::env(PROJECT_DIR)/flow/lib/route_prepare.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# Repair slew, setup and hold on the extracted wires
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or whose cells moved
lassign [snapshot] cells_after nets_after
set moved {}
dict for {name cell} $cells_after {
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell } {
    lappend moved $name
  }
}
set touched [dict create]
foreach name $moved {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [[ord::get_db_block] findNet $name]
  if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "route eco: [llength $moved] cells new, resized or moved, wires taken off $destroyed of [dict size $touched] nets"

# Route the touched nets again
global_route -end_incremental -allow_congestion
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1 -drc_report_iter_step 5
if { ![design_is_routed] } {
  error "route eco: the block has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

puts "route eco: done"
