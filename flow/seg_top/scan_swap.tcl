# seg_top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable's net
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable_net
}

# Replace each flop by the scan flop of its size and threshold
# SDFH has the pins of DFFHQN plus SE and SI, and its QN inverts alike, so
# the function is unchanged while scan_en is low. The scan inputs stay
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 951 "scan_swap: no scan flop for [[$inst getMaster] getName]"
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

# List what has no scan twin
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
puts "scan_swap: $swapped flops swapped, [llength $plain] sequential cells left as they are: $plain"
