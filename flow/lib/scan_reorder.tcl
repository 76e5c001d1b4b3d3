# Scan chain reorder by clock arrival

# Find the scan input that a net reaches, directly or through plain buffers: placement repair may have buffered
# a register's output ahead of the next register's scan input
proc scan_next_input { net } {
  set nets [list $net]
  for { set depth 0 } { [llength $nets] && $depth < 20 } { incr depth } {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          return $inst
        }
        if { [string match "BUF*" [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL" } {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return "NULL"
}

# Follow a chain from the net on its scan input port to the flop that drives its scan output port
proc scan_chain_flops { net } {
  set flops {}
  while { $net ne "NULL" } {
    set next [scan_next_input $net]
    if { $next eq "NULL" } {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Find the instance that drives a net, through plain buffers: repair may buffer the wire to a port buffer
proc scan_buffered_driver { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 20 } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match "BUF*" [[$driver getMaster] getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# Order each chain from the latest clocked flop to the earliest, in steps of a bucket, keeping the order by place
# within a step. A shift path then never captures later than it launches, so the chains need hold repair only where
# two flops share a step.
# The last flop stays last, and the chain's output is not rewired. By this stage the scan output port may hang on a
# repair buffer that also drives functional loads: rewiring that buffer's input to a new last flop changed the
# logic of 475 registers in run 007.
proc scan_reorder { chain_count scene bucket_ps tail_pattern } {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set head [scan_input_net $in_port]
    set flops [scan_chain_flops $head]
    if { [llength $flops] == 0 } {
      utl::error FLW 915 "scan reorder: chain $chain has no flops"
    }
    set sink [scan_output_pin $out_port]
    if { [scan_buffered_driver [$sink getNet]] ne [lindex $flops end] } {
      utl::error FLW 916 "scan reorder: chain $chain does not end at [$out_port getName]"
    }

    # Rank the flops by clock arrival, all but the last
    set tail_flop [lindex $flops end]
    if { [regexp $tail_pattern [$tail_flop getName]] } {
      utl::error FLW 918 "scan reorder: chain $chain ends on [$tail_flop getName]"
    }
    set clock_name ""
    set ranked {}
    set index 0
    foreach inst [lrange $flops 0 end-1] {
      set pin [sta::find_pin "[$inst getName]/CLK"]
      foreach clock [sta::all_clocks] {
        set arrival [clock_arrival_ps $pin [sta::get_name $clock] $scene]
        if { $arrival ne "" } {
          break
        }
      }
      if { $arrival eq "" } {
        utl::error FLW 917 "scan reorder: no clock arrival at [$inst getName]"
      }
      lappend ranked [list [expr { -int(floor($arrival / $bucket_ps)) }] $index $inst]
      incr index
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
      lappend ordered [lindex $item 2]
    }
    lappend ordered $tail_flop

    # Wire the new order up to the last flop, whose output stays on the port
    set source $head
    foreach inst $ordered {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $source
      set source [[$inst findITerm QN] getNet]
    }
    puts "scan reorder: chain $chain, [llength $ordered] flops"
  }
}
