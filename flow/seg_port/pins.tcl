# seg_port pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set corner_gap 1.0

# Bits of a bus, from the first index given to the last
proc bus {name first last} {
  set step [expr {$first > $last ? -1 : 1}]
  set bits {}
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread pins evenly along a stretch of one edge
proc spread {pins edge layer start end} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set count [llength $pins]
  set pitch [expr {($end - $start) / double($count)}]
  set i 0
  foreach pin $pins {
    if {[get_ports -quiet $pin] eq ""} {
      utl::error FLW 901 "pins.tcl: no port $pin"
    }
    set along [expr {$start + ($i + 0.5) * $pitch}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr i
  }
  puts [format "pins.tcl: %d pins on the %s edge (%s), %.3f um apart" $count $edge $layer $pitch]
}

# Line interface on the west edge
# The framer's order runs from north to south with the RX group above the
# TX group, and each clock in the middle of its own bus.
set rx_group [concat rx_valid {rx_parity[1]} [bus rx_data 127 64] rx_clk \
  [bus rx_data 63 0] {rx_parity[0]} rx_rst_n]
set tx_group [concat tx_valid {tx_parity[1]} [bus tx_data 127 64] tx_clk_fwd tx_clk \
  [bus tx_data 63 0] {tx_parity[0]} tx_rst_n]
set line_pins [lreverse [concat $rx_group $tx_group]]
spread $line_pins west M4 $corner_gap [expr {$die_height - $corner_gap}]

# Fabric channels on the south edge, toward the south-east corner
set fabric_pins [concat [bus fab_ingress_data 131 0] fab_ingress_credit \
  [bus fab_egress_data 131 0] fab_egress_credit fab_port_ready fab_fabric_ready]
spread $fabric_pins south M3 [expr {$die_width / 2}] [expr {$die_width - $corner_gap}]

# Core side on the east edge, from south to north
# The buffer requests come first, next to the fabric, then the core clock
# near the middle, the histogram SRAM's pins, time of day, registers and scan.
set buffer_pins [concat buf_wr_en [bus buf_wr_addr 8 0] [bus buf_wr_data 127 0] \
  buf_rd_en [bus buf_rd_addr 8 0] [bus buf_rd_data 127 0]]
set histogram_pins [concat hist_ce hist_we [bus hist_addr 7 0] [bus hist_wdata 31 0] \
  [bus hist_rdata 31 0]]
set time_pins [concat [bus tod 63 0] tod_epoch tod_step]
set register_pins [concat reg_req reg_write [bus reg_addr 5 0] [bus reg_wdata 31 0] \
  reg_ack [bus reg_rdata 31 0]]
set scan_pins [concat scan_en scan_mode [bus scan_in 2 0] [bus scan_out 2 0]]
set east_pins [concat $buffer_pins core_clk core_rst_n $histogram_pins $time_pins \
  $register_pins $scan_pins]
spread $east_pins east M4 $corner_gap [expr {$die_height - $corner_gap}]

# Check that every port has its place
set missing {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 902 "pins.tcl: ports without a place: $missing"
}
