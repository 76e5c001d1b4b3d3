# Scan port connections
# The flow buffers the ports before the chains exist, so an unread scan input or a scan output tied low gets
# no port buffer. Each scan port gets one here, as every other port has, when the chains are wired.

# Add a port buffer beside a port, inside the core
proc scan_port_buffer { bterm } {
  set block [ord::get_db_block]
  set name "[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]port_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  puts "scan ports: [$bterm getName] gets port buffer $name"
  return $buffer
}

# Find the net that an input port's signal is on, past its port buffer
proc scan_input_net { bterm } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$bterm getName]_net"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "[$bterm getName]_buffered"]
    }
    return [$output getNet]
  }

  # No port buffer yet: the port keeps its net, and the loads move to a new net behind the buffer. The written
  # netlist names a net after the port only where it is the port's net: run 009 moved the port to a new net
  # instead, and in the final netlist the buffer's output then drove the input port's own name (16 scan inputs
  # with two drivers, and the buffer's input undriven, in the sign-off's structure check).
  set buffer [scan_port_buffer $bterm]
  set inner [odb::dbNet_create $block "[$bterm getName]_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Find the pin that drives an output port: its port buffer's input. Where the port has no buffer of its own,
# add one.
proc scan_output_pin { bterm } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if { $net ne "NULL" && [llength [$net getBTerms]] == 1 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match "BUF*" [[$inst getMaster] getName]] } {
        return [$inst findITerm A]
      }
    }
  }

  # No port buffer yet: put the port on a net of its own, driven by the buffer, and the buffer's input on the
  # old net. Scan outputs tied low may share one net, so the port leaves it rather than taking it over.
  set buffer [scan_port_buffer $bterm]
  set port_net [odb::dbNet_create $block "[$bterm getName]_port"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$bterm getName]_unbuffered"]
  }
  [$buffer findITerm A] connect $net
  return [$buffer findITerm A]
}
