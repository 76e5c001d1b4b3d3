# Split wide clock leaves
# The tree builder clusters leaves only on a clock net of more than 200 registers. Below that, as behind a clock
# gate of about a hundred registers, it ends its H-tree on a few buffers, and where placement spreads the gate's
# registers across the block, each such buffer drives registers far apart and their clock pins see high slew on the
# extracted route. Here every clock net whose loads are all register clock pins, and whose driver and loads spread
# wider than a limit, is cut by halves along the longer side into groups of loads within a smaller limit, and each
# group gets a buffer of its own at its centre. All the registers of a split net get the same extra stage, so the net's own
# balance holds; the balance step that follows evens out the rest.

# The location of a pin in database units
proc split_pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# Width plus height of a group of {iterm x y} entries, in database units
proc split_span { group } {
  set xs {}
  set ys {}
  foreach entry $group {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# Halve a group along its longer side until each part is within the span and the count
proc split_group { group max_span max_sinks } {
  if { [llength $group] <= 1 || ([split_span $group] <= $max_span && [llength $group] <= $max_sinks) } {
    return [list $group]
  }
  set xs {}
  set ys {}
  foreach entry $group {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $group]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_group [lrange $sorted 0 [expr { $half - 1 }]] $max_span $max_sinks] \
            [split_group [lrange $sorted $half end] $max_span $max_sinks]]
}

# Split every register leaf (dummy loads aside) whose driver and loads spread over more than max_span_um into groups of loads within
# group_span_um and max_sinks. Returns the number of buffers added.
proc split_wide_leaves { buffer_cell max_span_um group_span_um max_sinks } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set max_span [expr { int($max_span_um * $dbu) }]
  set group_span [expr { int($group_span_um * $dbu) }]
  set wide {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set loads {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        continue
      }
      set master [[$iterm getInst] getMaster]
      # The tree builder's dummy loads (an inverter whose output drives nothing) stay on the net
      set output [[$iterm getInst] getFirstOutput]
      if { ![$master isBlock] && $output ne "NULL" && ([$output getNet] eq "NULL"
           || [llength [[$output getNet] getITerms]] == 1) } {
        continue
      }
      if { [$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || [string match "ICG*" [$master getName]] } {
        set registers_only 0
        break
      }
      lappend loads [list $iterm {*}[split_pin_location $iterm]]
    }
    if { $driver eq "" || !$registers_only || [llength $loads] < 2 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set spread [split_span [concat $loads [list [list $driver {*}[split_pin_location $driver]]]]]
    if { $spread <= $max_span && [llength $loads] <= $max_sinks } {
      continue
    }
    lappend wide [list $net $loads]
  }

  set added 0
  set nets 0
  foreach item $wide {
    lassign $item net loads
    # A single group still gets its buffer, which then stands beside its registers instead of the far driver
    set groups [split_group $loads $group_span $max_sinks]
    incr nets
    set spans {}
    foreach group $groups {
      set pins {}
      set x 0.0
      set y 0.0
      foreach entry $group {
        lassign $entry iterm pin_x pin_y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set x [expr { $x + $pin_x }]
        set y [expr { $y + $pin_y }]
      }
      set count [llength $group]
      # insert_buffer appends a number to the names given
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -location [list [expr { $x / $count / $dbu }] [expr { $y / $count / $dbu }]] \
        -buffer_name "clksplit_" -net_name "clknet_split_"
      incr added
      [[lindex [lindex $group 0] 0] getNet] setSigType CLOCK
      lappend spans [format "%.1f" [expr { [split_span $group] / $dbu }]]
    }
    puts [format "clock split: %s, %d registers over %.1f um, in %d groups of %s um" [$net getName] \
      [llength $loads] [expr { [split_span $loads] / $dbu }] [llength $groups] [join $spans /]]
  }
  puts "clock split: $nets wide leaves split, $added buffers added"
  return $added
}
