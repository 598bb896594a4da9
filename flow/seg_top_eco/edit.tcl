# seg_top ECO, netlist edit

source $::env(ECO_FLOW_DIR)/common.tcl
set start_names [cell_names]
set pins_before [net_pins]
set freed_nets {}

# The router follows the edits from here
remove_fillers
global_route -start_incremental

# Find a net by name, making one for an input port that had none
proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 960 "eco: no net $name"
  }
  set net [odb::dbNet_create $::block $name]
  $port connect $net
  puts "eco: net made for the unloaded port $name"
  return $net
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 961 "eco: no master $master"
  }
  odb::dbInst_create $::block $cell $name
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::freed_nets $old
  }
  $iterm connect [eco_find_net $net_name]
}

# Drive a changed output through a buffer of its own from the new logic,
# placed at the pin as the flow places its output buffers
proc eco_output {port_name net_name} {
  set port [$::block findBTerm $port_name]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      set dead [odb::dbNet_create $::block "$::eco_prefix[regsub -all {\W} $port_name _]_unused"]
      $iterm connect $dead
      lappend ::freed_nets $dead
    }
  }
  set buffer [eco_cell "$::eco_prefix[regsub -all {\W} $port_name _]_output" BUFx4_ASAP7_75t_R]
  [$buffer findITerm A] connect [eco_find_net $net_name]
  [$buffer findITerm Y] connect $net
  set box [$port getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

# Clock each new register, once it has a place, from the leaf net of the
# nearest start register on its clock
set clock_partners {}
proc eco_clock {inst_name partner_names} {
  lappend ::clock_partners $inst_name $partner_names
}

# The new registers join the core chain behind the anchor register, ahead of
# the chain's next element there
set scan_new {}
proc eco_scan {inst_name} {
  lappend ::scan_new [$::block findInst $inst_name]
}

source $::env(ECO_EDITS)

# Stitch the new registers into the chain behind the anchor
set anchor [$block findInst $::env(ECO_SCAN_ANCHOR)]
if {$anchor eq "NULL"} {
  utl::error FLW 963 "eco: no scan anchor $::env(ECO_SCAN_ANCHOR)"
}
set next_si "NULL"
set nets [list [[$anchor findITerm QN] getNet]]
while {$next_si eq "NULL" && [llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next_si $iterm
      break
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$next_si eq "NULL"} {
  utl::error FLW 964 "eco: the anchor's chain has no next element"
}
set chain_net [$next_si getNet]
set scan_enable [[$anchor findITerm SE] getNet]
foreach inst $scan_new {
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect $scan_enable
  set chain_net [[$inst findITerm QN] getNet]
}
$next_si disconnect
$next_si connect $chain_net
puts "eco: [llength $scan_new] registers join the chain behind [$anchor getName], ahead of [[$next_si getInst] getName]"

# Sweep the logic that drives nothing any more
set removed {}
set queue {}
foreach net $freed_nets {
  lappend queue [$net getName]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $master] || [[$driver getMaster] isBlock]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $name} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      lappend queue [$input getName]
    }
  }
  lappend removed "[$driver getName] $master"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells swept"
foreach line $removed {
  puts "eco:   swept $line"
}

# Buffer each input port that now drives logic directly
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set stem "$eco_prefix[regsub -all {\W} [$port getName] _]"
  set buffered [odb::dbNet_create $block "${stem}_buffered"]
  set buffer [eco_cell "${stem}_buffer" BUFx4_ASAP7_75t_R]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set box [$port getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "eco: [$port getName] buffered"
}

# Set each new cell at the mean of the pins that it connects to, three
# times, so that cells behind other new cells follow them
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![eco_cell_p $inst] || [dict exists $start_names $name] || [regexp {_(buffer|output)$} $name]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
          set box [$cell getBBox]
          incr x [$box xCenter]
          incr y [$box yCenter]
          incr count
        }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" && [llength [$inst getITerms]] > 0} {
    utl::error FLW 965 "eco: [$inst getName] has no place"
  }
}
foreach {inst_name partner_names} $clock_partners {
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set nearest "NULL"
  foreach partner_name $partner_names {
    set partner [$block findInst $partner_name]
    set other [$partner getBBox]
    set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $partner
      set best $distance
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $net
  puts "eco: $inst_name clocked from [$net getName], the leaf of [$nearest getName], [ord::dbu_to_microns $best] um away"
}
set added 0
foreach inst [$block getInsts] {
  if {[eco_cell_p $inst]} {
    incr added
  }
}
puts "eco: $added cells added, [llength $removed] removed"
write_db $::env(RESULTS_DIR)/7_1_edit.odb

# Legalize the new cells alone
hold_start_cells
detailed_placement
free_start_cells
check_placement
write_db $::env(RESULTS_DIR)/7_2_place.odb

# Route again every net whose pins changed or moved
set pins_after [net_pins]
set rerouted 0
dict for {name list} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_3_route_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/7_3_route.odb
