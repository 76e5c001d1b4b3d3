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

# Hang each held macro clock pin on its own buffer beside the nearest ungated leaf driver of its clock.
# The buffer takes the leaf's input net, so the macro sees one stage as the leaf registers do. Hung on the leaf
# itself, the macro's clock pin and its wire slowed that leaf and its registers too. Each buffer already on a leaf's
# input net counts spread_um more distance, since several macros hung on one such net made it and its leaves the
# latest of the tree.
proc hang_macro_clocks { pin_name buffer_cell spread_um } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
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
    lappend leaves [list $driver $root $x $y]
  }
  puts "clock macros: [llength $leaves] ungated leaf nets"
  set spread [expr { int($spread_um * [$block getDbUnitsPerMicron]) }]
  set feeds [dict create]
  set index 0
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [clock_root [$block findNet $net_name]] root gated
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_cost -1
    foreach leaf $leaves {
      lassign $leaf driver leaf_root x y
      if { $leaf_root ne $root } {
        continue
      }
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      set feed_name [[[$driver findITerm A] getNet] getName]
      set cost [expr { $distance + $spread * [expr { [dict exists $feeds $feed_name] ? [dict get $feeds $feed_name] : 0 }] }]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best $leaf
        set best_cost $cost
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 922 "clock macros: no leaf of $root for $inst_name"
    }

    # Add the buffer beside the leaf driver
    lassign $best driver leaf_root x y
    set feed [[$driver findITerm A] getNet]
    dict incr feeds [$feed getName]
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "clock macros: %s on clkbuf_macro_%d from %s, %.1f um away" $inst_name $index [$feed getName] \
      [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
    incr index
  }
  detailed_placement
}
