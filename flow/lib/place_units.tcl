# Unit placement picture

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -gui place_units.tcl
# with PLACED_DB, IMAGE_FILE and UNIT_TABLE set in the environment.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Read the block's units
# UNIT_TABLE sets unit_pattern, whose first group takes the unit from a cell or net name, and unit_groups, which
# maps each unit to a GUI highlight group.
source $::env(UNIT_TABLE)

# Take the unit from the instance name
set unit [dict create]
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE" && $type ne "BLOCK"} {
    continue
  }
  lappend cells $inst
  if {[regexp $unit_pattern [$inst getName] -> prefix]} {
    dict set unit $inst $prefix
  }
}
puts "place units: [dict size $unit] of [llength $cells] cells named by unit"

# Take the unit from the nets inside it
# Flattening keeps the unit's name on nets that stay inside it, so the nets on a cell's pins vote.
set found [dict create]
foreach inst $cells {
  if {[dict exists $unit $inst]} {
    continue
  }
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp $unit_pattern [$net getName] -> prefix]} {
      dict incr votes $prefix
    }
  }
  if {[dict size $votes]} {
    dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
}
set unit [dict merge $unit $found]
puts "place units: [dict size $found] cells named by their nets"

# Collect neighbours over small nets
# Skip nets over 32 pins (clocks, resets, scan enable), because they would spread one unit over the block.
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set insts {}
  foreach iterm [$net getITerms] {
    lappend insts [$iterm getInst]
  }
  if {[llength $insts] > 32} {
    continue
  }
  foreach inst $insts {
    foreach other $insts {
      if {$other ne $inst} {
        dict lappend neighbours $inst $other
      }
    }
  }
}

# Spread units to the other cells
# Each round, a cell without a unit takes the one most common among its neighbours that have one.
set round 0
while {1} {
  set found [dict create]
  foreach inst $cells {
    if {[dict exists $unit $inst] || ![dict exists $neighbours $inst]} {
      continue
    }
    set votes [dict create]
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $unit $other]} {
        dict incr votes [dict get $unit $other]
      }
    }
    if {[dict size $votes]} {
      dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {![dict size $found]} {
    break
  }
  set unit [dict merge $unit $found]
  incr round
  puts "place units: round $round gave [dict size $found] cells a unit"
}

# Highlight the unit groups
set counts [dict create]
dict for {inst prefix} $unit {
  if {[dict exists $unit_groups $prefix]} {
    gui::highlight_inst [$inst getName] [dict get $unit_groups $prefix]
    dict incr counts $prefix
  }
}
dict for {prefix count} $counts {
  puts "place units: $prefix $count cells"
}

# Show cell outlines without the layers
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Write the image
# The offscreen view has no window size, so the die area is given explicitly.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
save_image -area $area -width 1000 $::env(IMAGE_FILE)
puts "place units: wrote $::env(IMAGE_FILE)"
exit
