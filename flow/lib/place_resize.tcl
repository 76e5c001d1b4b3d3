# Placement resize preparation (sourced before the flow's repair_design after global placement)

# Cap the fan-out of every signal net at PLACE_MAX_FANOUT, so that repair_design splits a large net into a buffer tree
# by location. The placement estimate of a net's wire delay falls short of its routed delay as its fan-out grows,
# since the router joins many close pins in long chains that a Steiner tree does not see.
#
# The scan enable's tree keeps the buffering that repair_design gives it without the cap. The scan enable is held
# constant in every mode at sign-off, and the flow times it only so that shift paths get hold repair; capped at 32
# loads, its tree of some 10,000 loads took a buffer level more and the setup repair after placement then worked on
# thousands of scan enable pins. Its tree is built here first and kept from the capped repair by dont_touch, which
# place_resize_post.tcl takes off again.
set ::place_resize_kept {}
if { ![info exists ::env(PLACE_MAX_FANOUT)] || $::env(PLACE_MAX_FANOUT) eq "" } {
  puts "place resize: no max fanout set"
  return
}
if { [info exists ::env(SCAN_ENABLE_PORT)] && $::env(SCAN_ENABLE_PORT) ne "" } {
  set block [ord::get_db_block]
  set port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
  if { $port eq "NULL" } {
    utl::error FLW 940 "place resize: no port $::env(SCAN_ENABLE_PORT)"
  }
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  repair_design_helper
  # The nets of the scan enable's tree: from the port through buffers and inverters
  set nets [list [$port getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    lappend ::place_resize_kept [$net getName]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match "BUF*" $master] || [string match "INV*" $master] } {
        set output [$inst getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  foreach name $::place_resize_kept {
    [$block findNet $name] setDoNotTouch 1
  }
  puts "place resize: the scan enable's tree of [llength $::place_resize_kept] nets is kept from the cap"
}
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
puts "place resize: max fanout $::env(PLACE_MAX_FANOUT)"
