# seg_port scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable's net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each flop by the scan flop of its size and threshold
# SDFH has the pins of DFFHQN plus SE and SI, and its QN also inverts, so
# the function is unchanged while scan_en is low. The scan inputs are left
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "scan_swap.tcl: no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

# Count what stays without a scan twin
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
puts "scan_swap.tcl: $swapped flops swapped, [llength $plain] sequential cells left as they are"
foreach name $plain {
  puts "  $name"
}
