# seg_port repair after the clock tree

# Read the constraints again with the tree built, so that the core-clock
# port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffer each data input that meets logic straight from its pin
# The repair at placement can bypass a port's buffer, and buffer_ports
# skips inputs under case analysis. The port net is then kept as it is.
set block [ord::get_db_block]
set clock_ports {core_clk rx_clk tx_clk}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_buffered
  set_dont_touch [get_nets [$net getName]]
  puts "cts_repair.tcl: buffered input [$bterm getName], which met [llength $loads] pins"
}

# Find the forwarded clock's inverter behind the port buffer
set net [[$block findBTerm tx_clk_fwd] getNet]
set inverter ""
set port_buffers {}
while {$inverter eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 941 "cts_repair.tcl: no inverter drives tx_clk_fwd"
  }
  if {[string match INV* [[$driver getMaster] getName]]} {
    set inverter $driver
  } else {
    lappend port_buffers $driver
    set net [[$driver findITerm A] getNet]
  }
}

# Delay the forwarded clock ahead of its inverter
# The TX flops share the inverter's leaf of the tree, and their data reach
# the pins through the flop, an inverter and the port buffer. The chain
# stands in for that path, so that the data edges fall near the middle of
# the window at both corners. Each cell is kept from later repairs.
set inverter_name [$inverter getName]
set location [$inverter getLocation]
set x [ord::dbu_to_microns [lindex $location 0]]
set y [ord::dbu_to_microns [lindex $location 1]]
set delay_cells {}
foreach cell $::env(TX_FORWARD_DELAY) {
  lappend delay_cells [insert_buffer -buffer_cell $cell -load_pins [get_pins $inverter_name/A] \
    -buffer_name tx_forward_delay -net_name tx_forward_delay -location [list $x $y]]
}
set_dont_touch [concat $delay_cells [list $inverter_name] [lmap inst $port_buffers {$inst getName}]]
set_dont_touch [get_nets -of_objects [get_pins $inverter_name/A]]
puts "cts_repair.tcl: [llength $delay_cells] cells ahead of $inverter_name ($::env(TX_FORWARD_DELAY))"

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min_max -to [get_ports {tx_data[*] tx_valid tx_parity[*]}] -format end \
  -group_path_count 2
