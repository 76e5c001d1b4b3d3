# Clock gate picture

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -gui clock_gates_image.tcl
# with PLACED_DB, IMAGE_FILE and CLOCK_PORT set in the environment.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Walk the clock tree from the port
# A register belongs to the nearest clock gate above it, through the buffers that the tree inserted.
set gates {}
set registers [dict create ungated {}]
set nets [list [list [[$block findBTerm $::env(CLOCK_PORT)] getNet] ungated]]
while { [llength $nets] } {
  set nets [lassign $nets item]
  lassign $item net gate
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set below $gate
    if { [string match "ICG*" [$master getName]] } {
      lappend gates $inst
      dict set registers $inst {}
      set below $inst
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      dict lappend registers $gate $inst
      continue
    }
    set output [$inst getFirstOutput]
    if { $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend nets [list [$output getNet] $below]
    }
  }
}

# Measure each gate's registers
# The spread is the width plus height of the box around a gate's registers, in um.
set dbu [$block getDefUnits]
set counts {}
set spreads [dict create]
foreach gate $gates {
  set xs {}
  set ys {}
  foreach inst [dict get $registers $gate] {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  lappend counts [llength $xs]
  if { ![llength $xs] } {
    dict set spreads $gate 0
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr { [lindex $xs end] - [lindex $xs 0] }]
  set height [expr { [lindex $ys end] - [lindex $ys 0] }]
  dict set spreads $gate [expr { ($width + $height) / double($dbu) }]
}

# Report the gates and their registers
set counts [lsort -integer $counts]
set middle [expr { [llength $counts] / 2 }]
puts "clock gates: [llength $gates] gates on $::env(CLOCK_PORT)"
puts "clock gates: registers per gate min [lindex $counts 0], median [lindex $counts $middle], max [lindex $counts end]"
set sorted [lsort -real [dict values $spreads]]
puts [format "clock gates: spread per gate min %.0f um, median %.0f um, max %.0f um" \
  [lindex $sorted 0] [lindex $sorted $middle] [lindex $sorted end]]
puts "clock gates: [llength [dict get $registers ungated]] registers ungated"

# Colour each gate's registers by its spread
# Groups 0, 1 and 4 are drawn in green, yellow and red, and group 2 in cyan marks the gates. A cross is drawn on
# each gate too, because the gate cell alone is a few pixels wide in the picture.
set found [dict create 0 0 1 0 4 0]
foreach gate $gates {
  set spread [dict get $spreads $gate]
  if { $spread <= 40 } {
    set group 0
  } elseif { $spread <= 120 } {
    set group 1
  } else {
    set group 4
  }
  dict incr found $group
  foreach inst [dict get $registers $gate] {
    gui::highlight_inst [$inst getName] $group
  }
  gui::highlight_inst [$gate getName] 2
  lassign [$gate getLocation] x y
  add_label -position [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] -color cyan -size 28 +
}
puts "clock gates: [dict get $found 0] gates spread within 40 um (green), [dict get $found 1] within 120 um (yellow),\
  [dict get $found 4] wider (red)"

# Show cell outlines without the layers
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Write the image
# The offscreen view has no window size, so the die area is given explicitly.
set die [$block getDieArea]
set area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
save_image -area $area -width 1000 $::env(IMAGE_FILE)
puts "clock gates: wrote $::env(IMAGE_FILE)"
exit
