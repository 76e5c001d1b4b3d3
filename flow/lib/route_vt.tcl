# Threshold-voltage swaps on a routed block
# The kit's SLVT, LVT and RVT cells of one function have the same layout except their implant layers, so a swap
# changes no wire and needs no routing. A cell moves one flavour at a time: faster on a setup path, slower on a
# hold path, and only while the other check keeps its guard on the cell's output.

set ::vt_order {_SL _L _R}

# True when DONT_USE_CELLS names a master
proc vt_dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# The flavour of a master one step faster (-1) or slower (+1), or "" where there is none or it is not to be used
proc vt_step { master_name step } {
  if { ![regexp {^(.*_ASAP7_75t)(_SL|_L|_R)$} $master_name -> base suffix] } {
    return ""
  }
  set index [expr { [lsearch -exact $::vt_order $suffix] + $step }]
  if { $index < 0 || $index >= [llength $::vt_order] } {
    return ""
  }
  set name $base[lindex $::vt_order $index]
  # DONT_USE_CELLS keeps synthesis and repair off some cells, the scan flops among them, which the flow swaps in
  # itself. A cell whose own master the list bars may still take another flavour: in run 010 the last hold miss
  # (4.8 ps at FF) was a scan path from an SDFHx1 that could not be swapped, and as RVT it read +5.7 ps with 91 ps
  # of setup left at its output.
  if { [vt_dont_use $name] && ![vt_dont_use $master_name] } {
    return ""
  }
  if { [[ord::get_db] findMaster $name] eq "NULL" } {
    return ""
  }
  return $name
}

# True when two masters are flavours of one cell
proc vt_siblings { first second } {
  regsub {_(SL|L|R)$} $first "" first_base
  regsub {_(SL|L|R)$} $second "" second_base
  return [expr { $first_base eq $second_base }]
}

# The standard cells that drive the data part of a path, as instance and output pin names. A path's pins run
# from the endpoint back through the startpoint into the clock tree, so the walk stops at the launching clock pin
# or at a port.
proc vt_path_cells { path_end } {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      break
    }
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if { [$iterm getIoType] ne "OUTPUT" } {
      if { $pin_name eq "CLK" || $pin_name eq $::env(MACRO_CLOCK_PIN) } {
        break
      }
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    lappend cells [list [$inst getName] "[$inst getName]/$pin_name"]
  }
  return $cells
}

# The worst slew in ps at any corner on the net that an output pin drives, its own pin included
proc vt_net_slew { pin_name } {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return 0
  }
  set worst 0
  foreach load [$net getITerms] {
    set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if { $pin eq "NULL" || $pin eq "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# Worst slack of a corner in ps
proc vt_worst { corner min_max } {
  return [expr { [sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e12 }]
}

proc vt_report { tag } {
  foreach corner $::env(CORNERS) {
    puts [format "vt swap: %s, corner %s setup WNS %.1f ps, hold WNS %.1f ps" $tag $corner \
      [vt_worst $corner max] [vt_worst $corner min]]
  }
}

# Swap the cells on every path under the margin one step, round after round, until none is left under it or
# nothing can move. kind is setup or hold; guard_ps is the least slack of the other check that a swapped cell's
# output keeps. Returns the number of swaps.
proc vt_repair { kind corner margin_ps guard_ps max_rounds } {
  if { $kind eq "setup" } {
    set delay max
    set step -1
    set other slack_min
  } else {
    set delay min
    set step 1
    set other slack_max
  }
  set total 0
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack]
    set failing [llength $ends]
    if { $failing == 0 } {
      break
    }
    # Collect the cells first: a swap or another slack query invalidates the paths that timing returned
    set seen [dict create]
    set candidates {}
    foreach path_end $ends {
      foreach pair [vt_path_cells $path_end] {
        lassign $pair name pin_name
        if { ![dict exists $seen $name] } {
          dict set seen $name 1
          lappend candidates $name $pin_name
        }
      }
    }
    set ends {}
    set chosen {}
    set slew_held 0
    foreach { name pin_name } $candidates {
      set inst [[ord::get_db_block] findInst $name]
      set target [vt_step [[$inst getMaster] getName] $step]
      if { $target eq "" } {
        continue
      }
      set other_slack [get_property [sta::find_pin $pin_name] $other]
      if { $other_slack ne "" && $other_slack < $guard_ps } {
        continue
      }
      if { $step > 0 && [vt_net_slew $pin_name] > $::env(ECO_SLEW_GUARD_PS) } {
        incr slew_held
        continue
      }
      lappend chosen $inst $target
    }
    foreach { inst target } $chosen {
      $inst swapMaster [[ord::get_db] findMaster $target]
    }
    set swaps [expr { [llength $chosen] / 2 }]
    incr total $swaps
    puts [format "vt swap: %s at %s, round %d, %d endpoints under %.1f ps, %d cells swapped, %d held for slew, worst %.1f ps" \
      $kind $corner $round $failing $margin_ps $swaps $slew_held [vt_worst $corner $delay]]
    if { $swaps == 0 } {
      break
    }
  }
  return $total
}

# Setup at the slow corner, then hold at every corner, then setup again for what hold took back
proc vt_close { setup_margin_ps hold_margin_ps rounds } {
  set swaps [vt_repair setup slow $setup_margin_ps $hold_margin_ps $rounds]
  foreach corner $::env(CORNERS) {
    incr swaps [vt_repair hold $corner $hold_margin_ps [expr { $setup_margin_ps + 20 }] $rounds]
  }
  incr swaps [vt_repair setup slow $setup_margin_ps $hold_margin_ps $rounds]
  puts "vt swap: $swaps cells swapped in all"
  return $swaps
}
