# Routed block repair
# Threshold-voltage swaps come first, since they change no wire. Buffers and resizing take only what the swaps
# leave (hold that no slower flavour mends, slew and load limits), and only the nets that they touch are routed
# again. In run 006 a repair that resized and buffered freely touched 4,439 nets, and its detailed route walked
# the whole block at the first route's pace.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(PROJECT_DIR)/flow/lib/route_vt.tcl

# Each cell's master, location and orientation, and each net's pins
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

proc limit_violations {} {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}

# Read the extracted detailed route at every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_drt.spef
}
vt_report "extracted route"

# Swap flavours
vt_close $::env(ECO_SETUP_MARGIN_PS) $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_VT_ROUNDS)
vt_report "after the swaps"

set hold_misses 0
foreach corner $::env(CORNERS) {
  if { [vt_worst $corner min] < 0 } {
    incr hold_misses
  }
}
# Sign-off's extraction read slews up to 7% above the flow's (run 009: 0.333 ns at FF where the flow read
# 0.311 ns, on one 43-pin net), so the repair counts and mends slew against ECO_MAX_SLEW_PS, under the kit's
# Liberty limit. The limit holds for this session only; the database keeps no constraints.
set_max_transition $::env(ECO_MAX_SLEW_PS) [current_design]
set limits [limit_violations]
puts "route eco: after the swaps, $limits slew and load violations, hold missed at $hold_misses corners"

if { $hold_misses == 0 && $limits == 0 } {
  puts "route eco: no buffer needed, the route is kept as it is"
} else {
  lassign [snapshot] cells_before nets_before

  # Route globally again, so that new and changed nets get guides and parasitics
  source $::env(PROJECT_DIR)/flow/lib/route_prepare.tcl
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  global_route -start_incremental
  if { $limits > 0 } {
    # No further margin: the tightened limit is the margin, and the flow's 20% would rebuffer hundreds of nets
    repair_design -slew_margin 0 -cap_margin 0 -verbose
    puts "route eco: after repair_design, [limit_violations] slew and load violations"
  }
  if { $hold_misses > 0 } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
  }

  # Legalize the new and resized cells around the others, which stay where they are
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
         && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net whose pins changed or whose cells moved or changed footprint
  lassign [snapshot] cells_after nets_after
  set moved {}
  dict for { name cell } $cells_after {
    if { ![dict exists $cells_before $name] } {
      lappend moved $name
      continue
    }
    set before [dict get $cells_before $name]
    if { [lrange $before 1 end] ne [lrange $cell 1 end]
         || ![vt_siblings [lindex $before 0] [lindex $cell 0]] } {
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
  dict for { name pins } $nets_after {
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

  # Route the touched nets again in a session of its own (route_eco_route.tcl), which can be repeated: the
  # router can stop on a pin without access point on a net that this stage did not touch (DRT-1231)
  global_route -end_incremental -allow_congestion
  global_connect
}
file delete -force $::env(RESULTS_DIR)/5_2_eco_unrouted.odb $::env(RESULTS_DIR)/5_2_route.odb
if { $hold_misses == 0 && $limits == 0 } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_unrouted.odb
  puts "route eco: the touched nets are left for the repair route"
}

puts "route eco: done"
