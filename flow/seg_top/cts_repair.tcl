# seg_top clock tree completion and repair

set block [ord::get_db_block]
set db [ord::get_db]
set tree_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set ::padding_buffers {}
source [file join [file dirname [info script]] clock_procs.tcl]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# Tell whether a clock net reaches core_clk through buffers alone
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Hang each SRAM on the register tree
# Each SRAM gets a buffer of its own at its clock pin. The buffer is fed
# from the ungated clock net near the SRAM whose arrival, with the buffer
# and the wire to it, comes nearest the registers' mean, and it is padded
# afterwards where it is still early. Hanging the pin on the nearest leaf
# loaded the leaf and left some SRAMs 260 ps late, and feeding the nearest
# leaf's own driver left others 190 ps early.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_timing_derate
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated $net]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  lappend candidates [list [microns [[$inst getBBox] xCenter]] [microns [[$inst getBBox] yCenter]] $arrival $net]
}
set target [lindex [tree_arrivals slow] 0]
set ::sram_buffers {}
set ::bank_clock_pins {}
set ::histogram_clock_pins {}
foreach pin $::sram_clock_pins {
  if {[string match u_hist* [[$pin getInst] getName]]} {
    lappend ::histogram_clock_pins $pin
  } else {
    lappend ::bank_clock_pins $pin
  }
}
set index 0
foreach pin $::bank_clock_pins {
  lassign [$pin getAvgXY] ok x y
  set x [microns $x]
  set y [microns $y]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net_x net_y arrival net
    set reach [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$reach > 80.0} {
      continue
    }
    set miss [expr {abs($arrival + 30.0 + 0.15 * $reach - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  # Look up to 200 um away where no ungated net lies within 80 um, since a
  # tile's strip can hold gated leaves alone
  # The nearest net there, 83.8 um away, clocked u_bank1_1 74 ps after the
  # registers' mean (trial seg_top-spares-07t).
  if {$best eq ""} {
    foreach candidate $candidates {
      lassign $candidate net_x net_y arrival net
      set reach [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$reach > 200.0} {
        continue
      }
      set miss [expr {abs($arrival + 30.0 + 0.15 * $reach - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $net
        set best_miss $miss
        set best_reach $reach
      }
    }
    if {$best eq ""} {
      utl::error FLW 933 "cts_repair.tcl: no ungated net of core_clk lies within 200 um of [[$pin getInst] getName]"
    }
    utl::warn FLW 932 "cts_repair.tcl: [[$pin getInst] getName] hangs on an ungated net [format %.1f $best_reach] um away"
  }
  set buffer [odb::dbInst_create $block $tree_buffer "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [ord::microns_to_dbu [expr {$x - 2.0}]] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend ::sram_buffers $buffer
  incr index
}

# Feed a late SRAM's buffer from an earlier net
# The first choice guesses the buffer's own delay and wire. Where the SRAM
# is still late, the guess is corrected by what was seen, and the net
# within 200 um that then comes nearest the mean is taken, if it gains at
# least 5 ps. The early SRAMs are padded below. Taking the net that merely
# came nearest the seen lateness moved two SRAMs to a net 102 um away for
# a gain of 0.1 ps, and clocked them 80 ps after the registers' mean
# (trial seg_top-slots-01t).
proc sram_arrival {pin} {
  return [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
}
estimate_parasitics -placement
foreach pin $::bank_clock_pins buffer $::sram_buffers {
  set late [expr {[sram_arrival $pin] - $target}]
  if {$late <= 12.0} {
    continue
  }
  set source [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] x y
  set x [microns $x]
  set y [microns $y]
  foreach candidate $candidates {
    lassign $candidate net_x net_y arrival net
    if {$net eq $source} {
      set offset [expr {$late - $arrival - 0.15 * (abs($net_x - $x) + abs($net_y - $y))}]
    }
  }
  set best $source
  set best_miss [expr {$late - 5.0}]
  foreach candidate $candidates {
    lassign $candidate net_x net_y arrival net
    set reach [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$reach > 200.0} {
      continue
    }
    set miss [expr {abs($offset + $arrival + 0.15 * $reach)}]
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  if {$best ne $source} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
  }
}

# Pad each SRAM that is still early by more than half a buffer
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set padded 0
  foreach pin $::bank_clock_pins buffer $::sram_buffers {
    if {[sram_arrival $pin] < $target - 12.0} {
      lassign [$buffer getLocation] x y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
        -buffer_name clkbuf_sram_padding -net_name clknet_sram_padding \
        -location [list [microns $x] [microns $y]]
      incr padded
    }
  }
  if {$padded == 0} {
    break
  }
}

# Feed a late clock gate from an earlier net
# A fabric stage's gate drives registers along up to 460 um of its bus, and
# the tree behind it left them up to 100 ps behind the registers' mean. Such
# a gate is fed instead from the ungated net nearby whose arrival, with its
# wire, makes up the difference.
proc gate_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend sinks "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  return $sinks
}

estimate_parasitics -placement
set clock_arrival [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set clock_arrival [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set name [$inst getName]
  if {$gated eq "NULL"} {
    continue
  }
  if {![dict exists $clock_arrival $name/CLK]} {
    set pin [get_pins [string map {[ \[ ] \]} $name/CLK]]
    dict set clock_arrival $name/CLK [get_property $pin arrival_max_rise]
  }
  set arrivals {}
  foreach sink [gate_sinks $gated] {
    if {[dict exists $clock_arrival $sink]} {
      lappend arrivals [dict get $clock_arrival $sink]
    }
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set late [expr {[mean $arrivals] - $target}]
  if {$late <= 25.0} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set wanted [expr {[dict get $clock_arrival $name/CLK] - $late}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net_x net_y arrival net
    set reach [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$reach > 150.0} {
      continue
    }
    set miss [expr {abs($arrival + 0.15 * $reach - $wanted)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  if {$best ne "" && $best_miss < $late - 15.0} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "cts_repair: %s fed from %s, its registers %.1f ps late" $name [$best getName] $late]
  }
}

# Build the partitions' trunk
# A root buffer beside the core_clk pin drives a tree of its own that
# reaches the eight partition clock pins together.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set trunk_buffer [$db findMaster $::env(CLOCK_TREE_CELL)]
set root [odb::dbInst_create $block $trunk_buffer partition_clock_root]
set trunk [odb::dbNet_create $block partition_core_clk]
$trunk setSigType CLOCK
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk
$root setLocation [expr {[$port_box xMin] - [ord::microns_to_dbu 6.0]}] [$port_box yMin]
$root setPlacementStatus PLACED
foreach pin $::partition_clock_pins {
  $pin connect $trunk
}
clock_tree_synthesis -clk_nets partition_core_clk -buf_list $::env(CLOCK_TREE_CELL) -root_buf $::env(CLOCK_TREE_CELL)

proc measure {} {
  estimate_parasitics -placement
  unset_timing_derate
  lassign [tree_arrivals slow] top partitions
  puts [format "cts_repair: slow corner, top registers at %.1f ps, partition registers at %.1f ps" $top $partitions]
  return [expr {$partitions - $top}]
}

# Delay the earlier of the two trees at its root
# The later tree sets the insertion delay, so the other is padded with
# buffers at its root until the two means lie within half a buffer.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set register_root ""
foreach pin [$port_net getITerms] {
  if {[$pin getInst] ne $root} {
    set register_root [$pin getInst]
  }
}
set offset [measure]
set step 25.0
while {abs($offset) > $step / 2.0 && [llength $::padding_buffers] < 12} {
  set late [expr {$offset > 0 ? $register_root : $root}]
  set name [[$late getMaster] getName]
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$late getName]/A] \
    -buffer_name clkbuf_padding -net_name clknet_padding \
    -location [list [microns [lindex [$late getLocation] 0]] [microns [lindex [$late getLocation] 1]]]]
  lappend ::padding_buffers $buffer
  set before $offset
  set offset [measure]
  set step [expr {abs($before - $offset)}]
  set root_name [$late getName]
  puts [format "cts_repair: padded %s, %.1f ps apart" $root_name $offset]
}

# Hang each histogram SRAM on its partition's leaf of the trunk
# Only the partition writes its histogram SRAM. Fed from the net that
# reaches the partition's clock pin, the SRAM shares that much of the
# partition's clock path, which the derates otherwise take twice on hold.
# It is then padded to 40 ps ahead of the registers' mean at SS, which the
# setup slack of its inputs affords and which keeps the skew across the
# hierarchy inside its 100 ps.
set target [lindex [tree_arrivals slow] 0]
set histogram_target [expr {$target - 40.0}]
set histogram_buffers {}
foreach pin $::histogram_clock_pins {
  set sram [$pin getInst]
  regexp {u_hist(\d)} [$sram getName] -> port
  set leaf [[[$block findInst u_port$port] findITerm core_clk] getNet]
  lassign [$pin getAvgXY] ok x y
  set buffer [odb::dbInst_create $block $tree_buffer "clkbuf_histogram_$port"]
  set net [odb::dbNet_create $block "clknet_histogram_$port"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
  $buffer setPlacementStatus PLACED
  lappend histogram_buffers $buffer
}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set padded 0
  foreach pin $::histogram_clock_pins buffer $histogram_buffers {
    if {[sram_arrival $pin] < $histogram_target - 12.0} {
      lassign [$buffer getLocation] x y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
        -buffer_name clkbuf_histogram_padding -net_name clknet_histogram_padding \
        -location [list [microns $x] [microns $y]]
      incr padded
    }
  }
  if {$padded == 0} {
    break
  }
}
estimate_parasitics -placement
foreach pin [concat $::bank_clock_pins $::histogram_clock_pins] {
  set inst [$pin getInst]
  puts [format "cts_repair: %s clocked at %.1f ps, the registers' mean %.1f ps" [$inst getName] \
    [sram_arrival $pin] $target]
}
lassign [tree_arrivals fast] top partitions
puts [format "cts_repair: fast corner, top registers at %.1f ps, partition registers at %.1f ps" $top $partitions]
detailed_placement

# Keep the trees' upper nets on the upper layers
# Routed on M3, the partitions' trunk reached ports 4 to 7 about 35 ps
# later than ports 0 to 3 once extracted, while it was balanced on
# estimates. Every clock net that drives only tree cells or partition
# clock pins is therefore routed on M4 to M7. Held to M5 to M7, the first
# net of bank interface 1's write gate, which the tree builder puts at the
# centre of its registers in the corner cut, ran 367 um there for 57 um and
# clocked 134 registers 160 ps late (trial seg_top-slots-02t).
set upper_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set master [[[$pin getInst] getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] && $master ne "seg_port"} {
      set loads -1
      break
    }
    incr loads
  }
  if {$loads > 0} {
    lappend upper_nets [get_nets [string map {[ \[ ] \]} [$net getName]]]
  }
}
set ::upper_clock_nets $upper_nets
source $::env(CLOCK_LAYERS_TCL)
puts "cts_repair: [llength $upper_nets] clock nets of the trees' upper levels routed on M4 to M7"

# Delay the RX inputs for the shift mode's hold
# In the shift mode the RX inputs may change at their clock's edge at the
# pin, and each partition's RX inputs hold up to 50 ps after its rx_clk pin
# at FF, so the top's part of each path needs about 80 ps there, while the
# functional mode leaves it about 245 ps at SS. Padded by the repair with
# the kit's hold cells, whose delay under load grows about three times
# from FF to SS, these paths kept 2 to 5 ps of setup (trials
# seg_top-hold-07t and -10t). Each RX input pin of the partitions gets a
# fixed line of seven BUFx2 instead, and the repairs leave it as it is.
# An RVT stage gives 11.2 ps at FF and 27.9 ps at SS on these wires, an
# LVT stage about 9.3 and 21 ps. With seven RVT stages the shift mode's
# hold at FF kept 10.6 ps and the functional setup at SS, flat over the
# hierarchy, 10.3 ps (run seg_top-signoff-11), so the last two stages are
# LVT: in trial seg_top-flat-02t the hold kept 5.1 ps and the flat setup
# rose to 26.6 ps.
set rx_delay_cells [concat [lrepeat 5 BUFx2_ASAP7_75t_R] [lrepeat 2 BUFx2_ASAP7_75t_L]]
set rx_delay_stages [llength $rx_delay_cells]
set rx_delay_buffers {}
foreach pin [get_pins -of_objects [get_cells u_port*] -filter "direction == input"] {
  if {![regexp {^rx_(data|valid|parity)} [get_property $pin lib_pin_name]]} {
    continue
  }
  foreach cell $rx_delay_cells {
    lappend rx_delay_buffers [insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name rx_hold_delay -net_name rx_hold_delay]
  }
}
set_dont_touch $rx_delay_buffers
puts "cts_repair: [llength $rx_delay_buffers] RX delay buffers ($rx_delay_stages a pin)"

# Read the constraints again with the tree built, so that the core-clock
# port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max
report_worst_slack -min
