# Clock insertion and skew

# Report the late arrival of a clock at every register and macro clock pin that it reaches, at one corner.
# Macro pins count here, because the clocks check of the sign-off counts registers only.
proc report_clock_insertion { clock_name scene file } {
  set sinks {}
  sta::worst_slack_cmd max
  set macro_pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set pin [sta::find_pin "[$inst getName]/$::env(MACRO_CLOCK_PIN)"]
      if { $pin ne "NULL" && $pin ne "" } {
        lappend sinks [list $pin macro]
        dict set macro_pins [sta::get_full_name $pin] 1
      }
    }
  }
  foreach pin [sta::all_registers -clock_pins] {
    if { [string match "ICG*" [[[$pin instance] cell] name]] } {
      continue
    }
    if { ![dict exists $macro_pins [sta::get_full_name $pin]] } {
      lappend sinks [list $pin register]
    }
  }

  set registers {}
  set macros {}
  foreach sink $sinks {
    lassign $sink pin kind
    set vertex [lindex [$pin vertices] 0]
    set worst ""
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp "^\\S+ (\\S+) \\S+ $clock_name \\^" [$path tag] -> path_scene] || $path_scene ne $scene } {
        continue
      }
      set arrival [$path arrival]
      if { $worst eq "" || $arrival > $worst } {
        set worst $arrival
      }
    }
    $paths finish
    if { $worst eq "" } {
      continue
    }
    set entry [list [sta::get_full_name $pin] [expr { $worst * 1e12 }]]
    if { $kind eq "macro" } {
      lappend macros $entry
    } else {
      lappend registers $entry
    }
  }
  if { [llength $registers] == 0 } {
    utl::error FLW 931 "clock report: $clock_name reaches no register at $scene"
  }

  set all [concat $registers $macros]
  set sorted [lsort -real -index 1 $all]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set register_times [lmap entry $registers { lindex $entry 1 }]
  set macro_times [lmap entry $macros { lindex $entry 1 }]
  set handle [open $file w]
  set lines [list \
    [format "clock %s at %s: %d register and %d macro clock pins" $clock_name $scene [llength $registers] [llength $macros]] \
    [format "insertion %.1f ps (%s), earliest %.1f ps (%s)" [lindex $latest 1] [lindex $latest 0] [lindex $earliest 1] [lindex $earliest 0]] \
    [format "skew %.1f ps over registers and macros, %.1f ps over registers alone" \
      [expr { [lindex $latest 1] - [lindex $earliest 1] }] \
      [expr { [tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times] }]]]
  if { [llength $macros] } {
    lappend lines [format "macro clock pins from %.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }
  foreach line $lines {
    puts "clock report: $line"
    puts $handle $line
  }
  foreach entry $macros {
    puts $handle [format "macro %s %.1f ps" {*}$entry]
  }
  close $handle
  return [list [lindex $latest 1] [expr { [lindex $latest 1] - [lindex $earliest 1] }]]
}

# Return the late arrival of a rising clock at a pin, in ps, at one scene; empty where the clock does not reach it
proc clock_arrival_ps { pin clock_name scene } {
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp "^\\S+ (\\S+) \\S+ $clock_name \\^" [$path tag] -> path_scene] && $path_scene eq $scene } {
      set arrival [expr { [$path arrival] * 1e12 }]
      if { $worst eq "" || $arrival > $worst } {
        set worst $arrival
      }
    }
  }
  $paths finish
  return $worst
}

# Report the tree level by level: cells, gates and register pins at each depth from the clock port, with the
# arrival range of the pins at that depth
proc report_clock_levels { clock_name scene file } {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock_name] getNet]
  set levels [dict create]
  set nets [list [list $port_net 0 0]]
  while { [llength $nets] } {
    set nets [lassign $nets item]
    lassign $item net depth gated
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [$master isBlock] } {
        set kind macro
      } elseif { [string match "ICG*" [$master getName]] } {
        set kind gate
      } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
        set kind [expr { $gated ? "gated" : "free" }]
      } else {
        set kind buffer
      }
      set arrival [clock_arrival_ps [sta::find_pin $name] $clock_name $scene]
      dict lappend levels $depth [list $kind $arrival]
      if { $kind in {gate buffer} } {
        set output [$inst getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend nets [list [$output getNet] [expr { $depth + 1 }] [expr { $gated || $kind eq "gate" }]]
        }
      }
    }
  }
  set handle [open $file w]
  puts $handle "clock $clock_name at $scene, level by level from the port"
  puts $handle [format "%5s %7s %5s %6s %6s %6s  %-15s %-15s %-15s" level buffers gates free gated macros \
    "free ps" "gated ps" "macro ps"]
  foreach depth [lsort -integer [dict keys $levels]] {
    set counts [dict create buffer 0 gate 0 free 0 gated 0 macro 0]
    set arrivals [dict create free {} gated {} macro {}]
    foreach entry [dict get $levels $depth] {
      lassign $entry kind arrival
      dict incr counts $kind
      if { $kind in {free gated macro} && $arrival ne "" } {
        dict lappend arrivals $kind $arrival
      }
    }
    set ranges {}
    foreach kind {free gated macro} {
      set values [dict get $arrivals $kind]
      lappend ranges [expr { [llength $values] ? [format "%.1f-%.1f" [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values]] : "" }]
    }
    puts $handle [format "%5d %7d %5d %6d %6d %6d  %-15s %-15s %-15s" $depth [dict get $counts buffer] \
      [dict get $counts gate] [dict get $counts free] [dict get $counts gated] [dict get $counts macro] {*}$ranges]
  }
  close $handle
  puts "clock report: tree levels of $clock_name written to $file"
}
