# seg_top scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set hop_buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

# Put a buffer beside a flop whose scan wire runs far, so that the long
# wire loads the buffer and not the flop's functional output
set ::scan_hop_buffers 0
proc isolate_hop {from_x from_y to_x to_y net} {
  if {abs($from_x - $to_x) + abs($from_y - $to_y) < 20.0} {
    return $net
  }
  set block [ord::get_db_block]
  set index [incr ::scan_hop_buffers]
  set buffer [odb::dbInst_create $block $::hop_buffer "scan_hop_buffer_$index"]
  set hop_net [odb::dbNet_create $block "scan_hop_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop_net
  $buffer setLocation [ord::microns_to_dbu $from_x] [ord::microns_to_dbu $from_y]
  $buffer setPlacementStatus PLACED
  return $hop_net
}
set ::hop_buffer $hop_buffer

# Find the partitions
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "seg_port" && [regexp {u_port(\d)} [$inst getName] -> port]} {
    set partition($port) $inst
  }
}

# Give each of the top's scan flops to the core chain of one port
# The bank interface, fabric and register pipelines of a port join its
# chain. The time of day and the AHB-Lite slave, which serve every port,
# join the chain of the nearest partition.
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {^u_(bank_interface|fabric|register)(\d)\.} [$inst getName] -> unit port]} {
    lassign [centre $inst] x y
    set port ""
    foreach number [array names partition] {
      lassign [centre $partition($number)] partition_x partition_y
      set distance [expr {abs($partition_x - $x) + abs($partition_y - $y)}]
      if {$port eq "" || $distance < $nearest} {
        set port $number
        set nearest $distance
      }
    }
  }
  lappend segment($port) $inst
}

# Stitch each segment behind its partition's core chain
# The chain leaves the partition at scan_out[0], runs through the segment
# from the nearest flop onwards, and ends at the top's scan output of that
# chain through the port's buffer.
set total 0
foreach port [lsort [array names segment]] {
  set chain [expr {3 * $port}]
  set partition_pin [$partition($port) findITerm "scan_out\[0\]"]
  set feed_net [$partition_pin getNet]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_driver [driver_of $port_net]
  if {$port_driver eq "" || [$port_driver getInst] eq $partition($port)} {
    utl::error FLW 952 "scan_stitch: scan_out\[$chain\] has no port buffer"
  }
  set tail_pin [[$port_driver getInst] findITerm A]

  # Order by nearest neighbour from the partition's scan output
  lassign [$partition_pin getAvgXY] ok x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set left {}
  foreach inst $segment($port) {
    lappend left [list {*}[centre $inst] $inst]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend order [list $x $y $inst]
    set left [lreplace $left $best $best]
  }

  # Each scan input takes the inverted output of the flop before it
  $tail_pin disconnect
  set previous $feed_net
  set first 1
  foreach entry $order {
    lassign $entry x y inst
    if {!$first} {
      set previous [isolate_hop $previous_x $previous_y $x $y $previous]
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
    set previous_x $x
    set previous_y $y
    set first 0
  }
  $tail_pin connect [isolate_hop $previous_x $previous_y {*}[centre [$port_driver getInst]] $previous]
  puts "scan_stitch: chain $chain takes [llength $order] top flops behind u_port$port, ends on [[lindex $order end 2] getName]"
  incr total [llength $order]
}
puts "scan_stitch: $total top flops in [array size segment] chains, $::scan_hop_buffers buffers on long hops"
