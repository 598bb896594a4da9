# seg_port scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set chain_clocks {core_clk rx_clk tx_clk}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock pin back through gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Trace a data pin back through buffers and inverters to the flop behind it
proc source_flop {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

# Put a buffer next to a flop whose scan wire runs far, so that the long
# wire loads the buffer and not the flop's functional output
set ::scan_hop_buffers 0
proc isolate_hop {from to net} {
  lassign [centre $from] x1 y1
  lassign [centre $to] x2 y2
  if {abs($x1 - $x2) + abs($y1 - $y2) < 20.0} {
    return $net
  }
  set block [ord::get_db_block]
  set index [incr ::scan_hop_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_hop_buffer_$index"]
  set hop_net [odb::dbNet_create $block "scan_hop_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop_net
  $buffer setLocation [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $buffer setPlacementStatus PLACED
  return $hop_net
}

# Sort the scan flops into their clock domains
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set chain [lsearch -exact $chain_clocks $port]
  if {$chain < 0} {
    utl::error FLW 931 "scan_stitch.tcl: [$inst getName] is clocked from '$port', not a chain clock"
  }
  dict set domain $inst $chain
  lappend flops $inst
}

# Find each synchroniser's first stage and a flop that it feeds
# A first stage samples a flop of another domain. It goes into the chain
# just ahead of its second stage, so that its output still feeds that
# flop alone and no chain ends on it.
set first_stages {}
set feeds {}
foreach inst $flops {
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} {
    continue
  }
  set source [source_flop $d_net]
  if {$source eq ""} {
    continue
  }
  if {[dict get $domain $source] != [dict get $domain $inst]} {
    dict set first_stages $inst ""
  } else {
    dict lappend feeds $source $inst
  }
}
dict for {first next} $first_stages {
  if {[dict exists $feeds $first]} {
    dict set first_stages $first [lindex [dict get $feeds $first] 0]
  }
}

# Order each domain by location, in bands that run west and east in turn
# from the north-east corner, where the scan ports are
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set band_height 2.7
set total 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set keyed {}
  set line {}
  foreach inst $flops {
    if {[dict get $domain $inst] != $chain || [dict exists $first_stages $inst]} {
      continue
    }
    lassign [centre $inst] x y
    if {[$inst getPlacementStatus] eq "FIRM"} {
      lappend line [list $y $inst]
      continue
    }
    set band [expr {int(($die_top - $y) / $band_height)}]
    set along [expr {$band % 2 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }

  # Take the line flops at the west edge first, from north to south, so
  # that each of their outputs carries only a short scan wire
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $line] {
    lappend order [lindex $entry 1]
  }
  dict for {first next} $first_stages {
    if {$next eq "" && [dict get $domain $first] == $chain} {
      lappend order $first
    }
  }
  set ahead {}
  dict for {first next} $first_stages {
    if {$next ne ""} {
      dict lappend ahead $next $first
    }
  }
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set inst [lindex $entry 2]
    if {[dict exists $ahead $inst]} {
      lappend order {*}[dict get $ahead $inst]
    }
    lappend order $inst
  }

  # Buffer the scan input at its port
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set in_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous
  lassign [centre [lindex $order 0]] x y
  $in_buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $in_buffer setPlacementStatus PLACED

  # Stitch: each scan input takes the inverted output of the flop before it
  set previous_inst ""
  foreach inst $order {
    if {$previous_inst ne ""} {
      set previous [isolate_hop $previous_inst $inst $previous]
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
    set previous_inst $inst
  }

  # Drive the scan output from the last flop through the port's buffer
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  set driver_inst [$driver getInst]
  if {[is_repeater $driver_inst] && ![string match INV* [[$driver_inst getMaster] getName]]} {
    [$driver_inst findITerm A] connect [isolate_hop $previous_inst $driver_inst $previous]
  } else {
    $driver disconnect
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [centre [lindex $order end]] x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
  }

  puts "scan_stitch.tcl: chain $chain ([lindex $chain_clocks $chain]) holds [llength $order] flops, ends on [[lindex $order end] getName]"
  incr total [llength $order]
}

# Remove the tie cells that held the scan outputs low
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "scan_stitch.tcl: $total flops in [llength $chain_clocks] chains, $::scan_hop_buffers buffers on long hops"
