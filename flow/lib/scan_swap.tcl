# Scan flop swap

set block [ord::get_db_block]
set top_module [$block getTopModule]

# Find the scan enable net
set scan_enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL" } {
  utl::error FLW 901 "scan swap: no net on port $::env(SCAN_ENABLE_PORT)"
}
set scan_enable [$scan_enable_port getNet]

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 902 "scan swap: library has no $name"
  }
  return $master
}

# Collect the flops to swap
set flops {}
set unswapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQN?x[1-4]_ASAP7_75t_[A-Z]+$} $master_name] } {
    lappend flops $inst
  } elseif { [regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
    dict incr unswapped $master_name
  }
}
puts "scan swap: [llength $flops] flops to swap"

# Swap each flop, keeping its name
set swapped 0
set inverted 0
foreach inst $flops {
  set name [$inst getName]
  set module [$inst getModule]
  regexp {^DFFHQ(N?)x([1-4])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> has_qn drive vt
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  if { $has_qn eq "N" } {
    set output_net [[$inst findITerm QN] getNet]
    set scan_master [find_master SDFHx${drive}_ASAP7_75t_$vt]
  } else {
    set output_net [[$inst findITerm Q] getNet]
    set scan_master [find_master SDFHx1_ASAP7_75t_$vt]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  if { $module ne "NULL" && $module ne $top_module } {
    $module addInst $flop
  }
  [$flop findITerm CLK] connect $clock_net
  if { $data_net ne "NULL" } {
    [$flop findITerm D] connect $data_net
    [$flop findITerm SI] connect $data_net
  }
  [$flop findITerm SE] connect $scan_enable

  # SDFH has only QN, so a flop that drove Q gets an inverter behind it.
  if { $has_qn eq "N" } {
    if { $output_net ne "NULL" } {
      [$flop findITerm QN] connect $output_net
    }
  } else {
    set inverted_net [odb::dbNet_create $block "${name}_scan_qn"]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [find_master INVx4_ASAP7_75t_$vt] "${name}_scan_inv"]
    [$inverter findITerm A] connect $inverted_net
    if { $output_net ne "NULL" } {
      [$inverter findITerm Y] connect $output_net
    }
    incr inverted
  }
  incr swapped
}

# Report what stays without scan
puts "scan swap: $swapped flops now SDFH, $inverted of them with an output inverter"
dict for {master_name count} $unswapped {
  puts "scan swap: $count $master_name left as they are"
}
