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
