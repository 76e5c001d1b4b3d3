# Scan chain stitching
source $::env(PROJECT_DIR)/flow/lib/scan_ports.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LENGTH)
set separate_clock $::env(SCAN_SEPARATE_CLOCK)
set first_stage_pattern $::env(SCAN_NO_TAIL_PATTERN)

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 20 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      foreach input_name {CLK A} {
        set input [$driver findITerm $input_name]
        if { $input ne "NULL" } {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Remove a tie cell and its net once nothing reads them
proc scan_drop_idle_tie { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if { ![string match "TIE*" [[$inst getMaster] getName]] } {
      return
    }
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Sort flops by location
proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_sort { flops axis order } {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [scan_center $inst] $axis] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 -$order $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Collect scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match "SDF*" [[$inst getMaster] getName]] } {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if { $root eq "" } {
    utl::error FLW 911 "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}
dict for {root flops} $domains {
  puts "scan stitch: [llength $flops] scan flops on $root"
}
if { ![dict exists $domains $separate_clock] } {
  utl::error FLW 912 "scan stitch: no scan flops on $separate_clock"
}

# Plan the chains
# The separate clock gets the last chain alone and the rest share the others, so that no chain changes clock.
set separate_flops [dict get $domains $separate_clock]
set main_flops {}
dict for {root flops} $domains {
  if { $root ne $separate_clock } {
    lappend main_flops {*}$flops
  }
}
set main_chains [expr { $chain_count - 1 }]
set per_chain [expr { ([llength $main_flops] + $main_chains - 1) / $main_chains }]
if { $per_chain > $chain_limit || [llength $separate_flops] > $chain_limit } {
  utl::error FLW 913 "scan stitch: chains would exceed $chain_limit flops"
}

# Cut the main flops into horizontal bands, one a chain, and run each band east along its upper half and
# back west along its lower half, so that every chain starts and ends near the west edge where its ports are.
set chains {}
set by_height [scan_sort $main_flops 1 decreasing]
for { set chain 0 } { $chain < $main_chains } { incr chain } {
  set band [lrange $by_height [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
  set half [expr { [llength $band] / 2 }]
  set upper [scan_sort [lrange $band 0 [expr { $half - 1 }]] 0 increasing]
  set lower [scan_sort [lrange $band $half end] 0 decreasing]
  lappend chains [concat $upper $lower]
}

# Order the separate chain by nearest neighbour from the west edge
set remaining [scan_sort $separate_flops 0 increasing]
set ordered [list [lindex $remaining 0]]
set remaining [lrange $remaining 1 end]
while { [llength $remaining] > 0 } {
  lassign [scan_center [lindex $ordered end]] x y
  set best 0
  set best_distance -1
  set index 0
  foreach inst $remaining {
    lassign [scan_center $inst] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lappend ordered [lindex $remaining $best]
  set remaining [lreplace $remaining $best $best]
}
lappend chains $ordered

# Keep a synchronizer's first stage off the end of a chain, because its output would then reach a port.
set fixed {}
foreach chain $chains {
  set last [expr { [llength $chain] - 1 }]
  set tail $last
  while { $tail > 0 && [regexp $first_stage_pattern [[lindex $chain $tail] getName]] } {
    incr tail -1
  }
  if { $tail != $last } {
    set moved [lindex $chain $tail]
    set chain [concat [lreplace $chain $tail $tail] [list $moved]]
  }
  lappend fixed $chain
}
set chains $fixed

# Wire each chain from its scan input port through the flops to its scan output port
set chain 0
foreach flops $chains {
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    utl::error FLW 914 "scan stitch: no port for chain $chain"
  }
  set source [scan_input_net $in_port]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    set old_input [$scan_input getNet]
    $scan_input disconnect
    scan_drop_idle_tie $old_input
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
    if { $source eq "NULL" } {
      set source [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $source
    }
  }

  # Drive the scan output port from the last flop, and drop the tie cell that held it low
  set sink [scan_output_pin $out_port]
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $source
  scan_drop_idle_tie $old_net
  puts "scan stitch: chain $chain has [llength $flops] flops"
  incr chain
}
