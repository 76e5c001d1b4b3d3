# Scan port connections

# Find the net that an input port's signal is on, past its port buffer
proc scan_input_net { bterm } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$bterm getName]_net"]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "[$bterm getName]_buffered"]
    }
    return [$output getNet]
  }
  return $net
}

# Find the pin that drives an output port: its port buffer's input, or the port itself
proc scan_output_pin { bterm } {
  set net [$bterm getNet]
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match "BUF*" [[$inst getMaster] getName]] } {
        return [$inst findITerm A]
      }
    }
  }
  return $bterm
}
