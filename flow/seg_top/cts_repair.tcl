# seg_top repair after the clock tree

# Tell whether a clock net reaches core_clk through buffers alone
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
}

# Hang each SRAM's clock pin on the leaf of its nearest register
# The bank interface's request registers stand beside their SRAMs, so each
# SRAM shares a leaf with the registers that launch into it. Leaves behind a
# clock gate are passed over, since they stop while the gate is off.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![ungated [$pin getNet]]} {
    continue
  }
  lappend leaves [list {*}[$pin getAvgXY] [$pin getNet]]
}
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok x y
  set best ""
  set distance 0
  foreach leaf $leaves {
    lassign $leaf ok leaf_x leaf_y net
    set reach [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $reach < $distance} {
      set best $net
      set distance $reach
    }
  }
  $pin connect $best
  puts [format "cts_repair: %s clock on %s, %.1f um from its register" \
    [$inst getName] [$best getName] [ord::dbu_to_microns $distance]]
}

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
report_clock_latency -digits 1
report_worst_slack -max
report_worst_slack -min
