# Clock balance after the tree

# Return the clock arrival of every register and macro clock pin, in ps, as a dictionary by pin name
proc sink_arrivals { clock_name scene } {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set name "[$inst getName]/$::env(MACRO_CLOCK_PIN)"
    } elseif { [string match "SDF*" [$master getName]] || [string match "DFF*" [$master getName]] } {
      set name "[$inst getName]/CLK"
    } else {
      continue
    }
    set arrival [clock_arrival_ps [sta::find_pin $name] $clock_name $scene]
    if { $arrival ne "" } {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

proc pin_arrival { name clock_name scene } {
  return [clock_arrival_ps [sta::find_pin $name] $clock_name $scene]
}

# Collect the register and macro clock pins below a net, through buffers and clock gates
proc sinks_below { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match "ICG*" [$master getName]]) } {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set output [$inst getFirstOutput]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# Take out the balance buffers that the latest sinks sit behind, one at a time, while the spread from the earliest to
# the latest sink grows by no more than half of what the latest sink gains. The tree builder balances mean arrivals
# by whole buffers and may overshoot by one, so the late branches carry a buffer more than they need. A buffer may
# also stand above the earliest sink, as the tree builder's delay buffer at the root of the register tree does:
# taking it out moves most sinks alike. Until run 015 the rule kept every sink at or after the earliest, which left
# that buffer in, and with it about 10 ps of insertion delay on every register; the pads that follow mend a small
# growth of the spread, while the insertion limit is the tighter of the two.
proc trim_delay_buffers { clock_name scene rounds } {
  set block [ord::get_db_block]
  for { set round 0 } { $round < $rounds } { incr round } {
    set arrivals [sink_arrivals $clock_name $scene]
    set order [lsort -real -decreasing -stride 2 -index 1 $arrivals]
    set latest [lindex $order 1]
    set earliest [lindex $order end]
    set best ""
    set best_max $latest
    foreach inst [$block getInsts] {
      if { ![string match "delaybuf_*_$clock_name" [$inst getName]] } {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      set next ""
      foreach iterm [$output_net getITerms] {
        if { [$iterm isInputSignal] } {
          set next "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          break
        }
      }
      set next_arrival [pin_arrival $next $clock_name $scene]
      set own_arrival [pin_arrival "[$inst getName]/A" $clock_name $scene]
      if { $next_arrival eq "" || $own_arrival eq "" } {
        continue
      }
      set step [expr { $next_arrival - $own_arrival }]
      set below {}
      foreach pin [sinks_below $output_net] {
        if { [dict exists $arrivals $pin] } {
          dict set below $pin [dict get $arrivals $pin]
        }
      }
      if { [dict size $below] == 0 } {
        continue
      }
      # The latest and the earliest sink that are not below the buffer
      set rest_max ""
      foreach { pin arrival } $order {
        if { ![dict exists $below $pin] } {
          set rest_max $arrival
          break
        }
      }
      set rest_min ""
      foreach { arrival pin } [lreverse $order] {
        if { ![dict exists $below $pin] } {
          set rest_min $arrival
          break
        }
      }
      set below_max [expr { [tcl::mathfunc::max {*}[dict values $below]] - $step }]
      set below_min [expr { [tcl::mathfunc::min {*}[dict values $below]] - $step }]
      set new_max [expr { $rest_max eq "" ? $below_max : max($rest_max, $below_max) }]
      set new_min [expr { $rest_min eq "" ? $below_min : min($rest_min, $below_min) }]
      if { $new_max - $new_min > $latest - $earliest + max(0.5, ($latest - $new_max) / 2.0) } {
        continue
      }
      if { $new_max < $best_max - 0.5 } {
        set best $inst
        set best_max $new_max
      }
    }
    if { $best eq "" } {
      puts [format "clock balance: latest %.1f ps, earliest %.1f ps, no balance buffer left to take out" $latest $earliest]
      return
    }
    puts [format "clock balance: latest %.1f ps, earliest %.1f ps, taking out %s for %.1f ps" \
      $latest $earliest [$best getName] $best_max]
    set input_net [[$best findITerm A] getNet]
    set output_net [[$best findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if { [$iterm getInst] ne $best } {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $best
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
  }
}

# Put a buffer in front of the clock gates of the earliest registers, while each gate's latest register stays
# under the latest sink. Some gated branches end a balance buffer short. Where a gate's registers leave no room
# (a leaf split has put a stage on some of its leaves only), or a register is behind no gate (the tree builder
# hangs an odd register on a branch net above the leaves), the buffer goes in front of the registers on that
# register's own net instead. Each round pads every gate or net with a register within band_ps of the earliest,
# then estimates the parasitics once. Padding stops at a skew of target_ps, since every pad also loads the branch
# above it and a round of a hundred pads made the macros on those branches 15 ps later.
proc pad_early_gates { clock_name scene buffer_cell rounds target_ps { band_ps 5.0 } } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set step 22.0
  for { set round 0 } { $round < $rounds } { incr round } {
    set arrivals [sink_arrivals $clock_name $scene]
    set order [lsort -real -stride 2 -index 1 $arrivals]
    set earliest [lindex $order 1]
    set latest [lindex $order end]
    if { $latest - $earliest <= $target_ps } {
      puts [format "clock balance: earliest %.1f ps, latest %.1f ps, skew within %s ps" $earliest $latest $target_ps]
      break
    }

    # Map each register below a gate to that gate, and each gate to its latest register
    set gate_of [dict create]
    set gate_high [dict create]
    foreach inst [$block getInsts] {
      if { ![string match "ICG*" [[$inst getMaster] getName]] } {
        continue
      }
      set high ""
      foreach pin [sinks_below [[$inst findITerm GCLK] getNet]] {
        if { [dict exists $arrivals $pin] } {
          dict set gate_of $pin $inst
          set arrival [dict get $arrivals $pin]
          set high [expr { $high eq "" ? $arrival : max($high, $arrival) }]
        }
      }
      if { $high ne "" } {
        dict set gate_high $inst $high
      }
    }

    # Choose a gate, or else the registers on the net, for each register in the early band
    set units [dict create]
    foreach { pin arrival } $order {
      if { $arrival > $earliest + $band_ps } {
        break
      }
      if { [dict exists $gate_of $pin] } {
        set gate [dict get $gate_of $pin]
        if { [dict exists $units [$gate getName]] } {
          continue
        }
        if { [dict get $gate_high $gate] + $step <= $latest } {
          dict set units [$gate getName] [list [list "[$gate getName]/CLK"] [$gate getBBox]]
          continue
        }
      }
      set inst [$block findInst [file dirname $pin]]
      set net [[$inst findITerm [file tail $pin]] getNet]
      if { [dict exists $units [$net getName]] } {
        continue
      }
      set loads {}
      set high $arrival
      foreach iterm [$net getITerms] {
        set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if { [$iterm isInputSignal] && [dict exists $arrivals $load] } {
          lappend loads $load
          set high [expr { max($high, [dict get $arrivals $load]) }]
        }
      }
      if { $high + $step <= $latest } {
        dict set units [$net getName] [list $loads [$inst getBBox]]
      }
    }
    if { [dict size $units] == 0 } {
      puts [format "clock balance: earliest %.1f ps, latest %.1f ps, no gate or net in the early band has room" \
        $earliest $latest]
      break
    }

    # Add a buffer in front of each
    set probes {}
    dict for { name unit } $units {
      lassign $unit loads box
      set index 0
      while { [$block findInst "clkpad_$index"] ne "NULL" } {
        incr index
      }
      lappend probes [list [lindex $loads 0] [pin_arrival [lindex $loads 0] $clock_name $scene]]
      insert_buffer -buffer_cell $buffer_cell -load_pins [lmap load $loads { sta::find_pin $load }] \
        -location [list [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }]] \
        -buffer_name "clkpad_$index" -net_name "clknet_pad_$index"
      set probe [lindex $loads 0]
      [[[$block findInst [file dirname $probe]] findITerm [file tail $probe]] getNet] setSigType CLOCK
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set added {}
    foreach probe $probes {
      lassign $probe pin before
      lappend added [expr { [pin_arrival $pin $clock_name $scene] - $before }]
    }
    set least [tcl::mathfunc::min {*}$added]
    puts [format "clock balance: earliest %.1f ps, latest %.1f ps, buffers before %d gates or nets add %.1f to %.1f ps" \
      $earliest $latest [dict size $units] $least [tcl::mathfunc::max {*}$added]]
    if { $least < 1.0 } {
      utl::error FLW 932 "clock balance: a pad buffer did not delay its registers"
    }
    set step [expr { max(10.0, [tcl::mathfunc::max {*}$added]) }]
  }
  detailed_placement
  estimate_parasitics -placement
}
