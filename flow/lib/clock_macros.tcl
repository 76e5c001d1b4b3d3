# Macro clock pins

# Take the macro clock pins off their nets until the tree is built.
# Left on, they get a tree of their own, which clocks the macros well before the registers that they talk to.
proc hold_macro_clocks { pin_name } {
  set ::macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::error FLW 921 "clock macros: [$inst getName] has no clock on $pin_name"
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "clock macros: [llength $::macro_clock_pins] macro clock pins held off the tree"
}

# Find the clock port at the root of a net, and whether a clock gate lies on the way
proc clock_root { net } {
  set gated 0
  for { set depth 0 } { $net ne "NULL" && $depth < 40 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] $gated]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        if { [string match "ICG*" [[$driver getMaster] getName]] } {
          set gated 1
          set next [[$driver findITerm CLK] getNet]
        } elseif { [$driver findITerm A] ne "NULL" } {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return [list "" $gated]
}

# Hang each held macro clock pin on the nearest ungated leaf of its own clock, or levels above that leaf
proc hang_macro_clocks { pin_name levels_up } {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver "NULL"
    set flops 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [[$iterm getMTerm] getName] eq "CLK" && [string match "SDF*" [[[$iterm getInst] getMaster] getName]] } {
        incr flops
      }
    }
    if { $driver eq "NULL" || $flops == 0 || ![string match "BUF*" [[$driver getMaster] getName]] } {
      continue
    }
    lassign [clock_root $net] root gated
    if { $gated || $root eq "" } {
      continue
    }
    lassign [$driver getLocation] x y
    lappend leaves [list $net $root $x $y]
  }
  puts "clock macros: [llength $leaves] ungated leaf nets"

  foreach entry $::macro_clock_pins {
    lassign $entry inst_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [clock_root [$block findNet $net_name]] root gated
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance -1
    foreach leaf $leaves {
      lassign $leaf net leaf_root x y
      if { $leaf_root ne $root } {
        continue
      }
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 922 "clock macros: no leaf of $root for $inst_name"
    }
    for { set level 0 } { $level < $levels_up } { incr level } {
      foreach driver_pin [$best getITerms] {
        if { [$driver_pin isOutputSignal] } {
          set best [[[$driver_pin getInst] findITerm A] getNet]
          break
        }
      }
    }
    $iterm connect $best
    puts [format "clock macros: %s on %s, %.1f um away" $inst_name [$best getName] \
      [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
  }
}
