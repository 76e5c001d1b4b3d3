# Knapweed-HA macros and keep-outs

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

proc snap { value origin pitch direction } {
  set steps [expr { ($value - $origin) / $pitch }]
  if { $direction eq "up" } {
    set steps [expr { ceil($steps - 1e-6) }]
  } else {
    set steps [expr { floor($steps + 1e-6) }]
  }
  return [expr { $origin + $steps * $pitch }]
}

proc macros_of { master_name } {
  set by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc place_fixed { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-16s %8.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation]
}

# Keep macro pin edges clear of the M5 supply straps
# The router reaches the M4 macro pins along M4 and from M5. With a strap pair 0.04 or 0.85 um from the pin edge of
# hint ways 1 and 5, detailed routing found no path into them (DRT-0255); 1.5 um beside the data macros routed.
# Strap pairs start at core left + offset + k * pitch, as pdngen lays them.
set ::strap_left [expr { $core_left + $::env(PDN_M5_OFFSET) - $::env(PDN_M5_WIDTH) / 2.0 }]
set ::strap_span [expr { 2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING) }]

proc strap_gap { left right } {
  set pitch $::env(PDN_M5_PITCH)
  set first [expr { int(floor(($left - $::strap_left - $::strap_span) / $pitch)) - 1 }]
  set last [expr { int(ceil(($right - $::strap_left) / $pitch)) + 1 }]
  set nearest {}
  for { set k $first } { $k <= $last } { incr k } {
    set start [expr { $::strap_left + $k * $pitch }]
    set gap [expr { max($start - $right, $left - $start - $::strap_span) }]
    if { $nearest eq {} || $gap < $nearest } {
      set nearest $gap
    }
  }
  return $nearest
}

proc pin_span { master x orientation } {
  set dbu [[ord::get_db_block] getDefUnits]
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { $low eq {} || [$box xMin] < $low } {
          set low [$box xMin]
        }
        if { $high eq {} || [$box xMax] > $high } {
          set high [$box xMax]
        }
      }
    }
  }
  if { $orientation eq "MY" } {
    set width [$master getWidth]
    lassign [list [expr { $width - $high }] [expr { $width - $low }]] low high
  }
  return [list [expr { $x + double($low) / $dbu }] [expr { $x + double($high) / $dbu }]]
}

# Step a macro by whole sites until its pin edge clears the straps
proc clear_of_straps { master x orientation step } {
  for { set tries 0 } { $tries < 200 } { incr tries } {
    if { [strap_gap {*}[pin_span $master $x $orientation]] >= $::env(MACRO_PIN_STRAP_CLEARANCE) } {
      return $x
    }
    set x [expr { $x + $step }]
  }
  utl::error FLW 925 "floorplan: no place for [$master getName] near x $x clears the M5 straps"
}

# Put macro pins on the routing tracks
# The router warned (DRT-0419) that no track passes through the centre of any hint macro pin, and it failed to
# reach some of them (DRT-0255). A macro steps up by whole rows until every signal pin centre lies on a track of
# the pin's layer in its preferred direction.
proc pins_on_tracks { master y } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { [$layer getDirection] ne "HORIZONTAL" } {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if { $grid eq "NULL" } {
          utl::error FLW 926 "floorplan: no tracks on [$layer getName]"
        }
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr { round($y * $dbu) + ([$box yMin] + [$box yMax]) / 2 }]
        if { ($centre - $origin) % $step != 0 } {
          return 0
        }
      }
    }
  }
  return 1
}

proc onto_tracks { master y row_height } {
  for { set rows 0 } { $rows < 100 } { incr rows } {
    set shifted [expr { $y + $rows * $row_height }]
    if { [pins_on_tracks $master $shifted] } {
      return $shifted
    }
  }
  utl::error FLW 927 "floorplan: no row near y $y puts the pins of [$master getName] on tracks"
}

# Find the macros by master
set hint_macros [macros_of $::env(HINT_MACRO)]
set data_macros [macros_of $::env(DATA_MACRO)]
if { [llength $hint_macros] != 8 || [llength $data_macros] != 2 } {
  utl::error FLW 920 "floorplan: expected 8 $::env(HINT_MACRO) and 2 $::env(DATA_MACRO),\
    found [llength $hint_macros] and [llength $data_macros]"
}

# Place the data buffer
# Beat 0 on the west, mirrored, and beat 1 on the east face each other across the channel.
# The strips to the south and east keep room for the memory and socket data registers at their pins.
set data_master [[lindex $data_macros 0] getMaster]
set data_width [expr { double([$data_master getWidth]) / $dbu }]
set data_height [expr { double([$data_master getHeight]) / $dbu }]
set data_y [snap [expr { $core_bottom + $::env(DATA_SOUTH_GAP) }] $core_bottom $row_height up]
set data_y [onto_tracks $data_master $data_y $row_height]
set east_x [snap [expr { $core_right - $::env(DATA_EAST_GAP) - $data_width }] $core_left $site_width down]
set east_x [clear_of_straps $data_master $east_x R0 -$site_width]
set west_x [snap [expr { $east_x - $::env(DATA_CHANNEL_WIDTH) - $data_width }] $core_left $site_width down]
set west_x [clear_of_straps $data_master $west_x MY -$site_width]
place_fixed [lindex $data_macros 0] $west_x $data_y MY
place_fixed [lindex $data_macros 1] $east_x $data_y R0

# Place the hint ways
# Two rows of two facing pairs stand off the west edge, a clearance above the data buffer.
# The left macro of a pair is mirrored, so both face the tag compare in the channel.
# The west strip keeps a way in for the APB, clock, reset and scan pins.
set hint_master [[lindex $hint_macros 0] getMaster]
set hint_width [expr { double([$hint_master getWidth]) / $dbu }]
set hint_height [expr { double([$hint_master getHeight]) / $dbu }]
set lower_y [snap [expr { $data_y + $data_height + $::env(DATA_HINT_CLEARANCE) }] $core_bottom $row_height up]
set lower_y [onto_tracks $hint_master $lower_y $row_height]
set upper_y [snap [expr { $lower_y + $hint_height + $::env(HINT_ROW_GAP) }] $core_bottom $row_height up]
set upper_y [onto_tracks $hint_master $upper_y $row_height]
set hint_x [snap [expr { $core_left + $::env(HINT_WEST_GAP) }] $core_left $site_width up]
set channels {}
set way 0
foreach y [list $upper_y $lower_y] {
  set x $hint_x
  for { set pair 0 } { $pair < 2 } { incr pair } {
    set x [clear_of_straps $hint_master $x MY $site_width]
    place_fixed [lindex $hint_macros $way] $x $y MY
    set channel_start [expr { $x + $hint_width }]
    set x [snap [expr { $x + $hint_width + $::env(HINT_CHANNEL_WIDTH) }] $core_left $site_width up]
    set x [clear_of_straps $hint_master $x R0 $site_width]
    place_fixed [lindex $hint_macros [expr { $way + 1 }]] $x $y R0
    if { $y == $upper_y } {
      lappend channels [list $channel_start $x]
    }
    set x [snap [expr { $x + $hint_width }] $core_left $site_width up]
    incr way 2
  }
}

# Check edges and overlaps
# A macro is flush with a core edge or at least MIN_EDGE_GAP from it, because shorter rows get no tap.
set macros [concat $hint_macros $data_macros]
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [list \
    [expr { [$box xMin] / double($dbu) - $core_left }] \
    [expr { [$box yMin] / double($dbu) - $core_bottom }] \
    [expr { $core_right - [$box xMax] / double($dbu) }] \
    [expr { $core_top - [$box yMax] / double($dbu) }]]
  foreach gap $gaps {
    if { $gap < -1e-6 || ($gap > 1e-6 && $gap < $::env(MIN_EDGE_GAP)) } {
      utl::error FLW 921 [format "floorplan: [$inst getName] is %.3f um from a core edge" $gap]
    }
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      utl::error FLW 922 "floorplan: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Check the pin edges against the M5 supply straps
foreach inst $macros {
  set pin_left {}
  set pin_right {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set left [expr { [$box xMin] / double($dbu) }]
    set right [expr { [$box xMax] / double($dbu) }]
    if { $pin_left eq {} || $left < $pin_left } {
      set pin_left $left
    }
    if { $pin_right eq {} || $right > $pin_right } {
      set pin_right $right
    }
  }
  set gap [strap_gap $pin_left $pin_right]
  if { $gap < $::env(MACRO_PIN_STRAP_CLEARANCE) } {
    utl::error FLW 923 [format "floorplan: the pins of %s (x %.3f to %.3f um) lie %.3f um from an M5 strap,\
      less than %.3f" [$inst getName] $pin_left $pin_right $gap $::env(MACRO_PIN_STRAP_CLEARANCE)]
  }
  puts [format "floorplan: %-40s pins at x %.3f to %.3f um, %.3f um clear of the M5 straps" [$inst getName] \
    $pin_left $pin_right $gap]
}

# Set the halos
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Block the channel mouths
# The data channel stays free of cells at both ends, where the four 256-bit buses cross,
# and so do the ends of the two hint channels, where the lookup index and the hit vector pass.
proc block_mouths { left right bottom top } {
  set halo $::env(MACRO_HALO)
  set depth $::env(CHANNEL_MOUTH_DEPTH)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set lowest [expr { double([$core yMin]) / [$block getDefUnits] }]
  set highest [expr { double([$core yMax]) / [$block getDefUnits] }]
  foreach y [list $bottom $top] {
    create_blockage -soft -region [list [expr { $left + $halo }] [expr { max($y - $depth, $lowest) }] \
      [expr { $right - $halo }] [expr { min($y + $depth, $highest) }]]
  }
  puts [format "floorplan: soft blockages at the mouths of the channel from %.3f to %.3f" $left $right]
}
block_mouths [expr { $west_x + $data_width }] $east_x $data_y [expr { $data_y + $data_height }]
foreach channel $channels {
  block_mouths {*}$channel $lower_y [expr { $upper_y + $hint_height }]
}
