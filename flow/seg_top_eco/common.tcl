# seg_top ECO, shared set-up of its stages

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Read the constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Pad the core outputs' hold 10 ps further, as release 1.1's ECO round did
# Flat over the hierarchy their budgets count from a partition register,
# whose clock path parts from the top's tree at the port (run
# seg_top-signoff-07). ahb_hresp is one of them now that a register drives it.
set core_outputs [get_ports "fab*_ingress_data* fab*_egress_credit fab*_port_ready sync_tod\[*\] ahb_hreadyout ahb_hresp ahb_hrdata*"]
set_output_delay {*}[at_mean_arrival core_clk] -min -10 -add_delay $core_outputs

# Cells of the ECO: the prefix, and the new registers by their RTL names
set eco_prefix eco12_
set eco_registers {}
set report_file [open $::env(ECO_LIST)]
foreach line [split [read $report_file] "\n"] {
  if {[regexp {^new_register\t(.*)$} $line -> name]} {
    lappend eco_registers $name
  }
}
close $report_file

proc eco_cell_p {inst} {
  set name [$inst getName]
  return [expr {[string match "$::eco_prefix*" $name] || $name in $::eco_registers}]
}

# Give every cell that a step added the ECO's prefix
proc name_new_cells {known} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $known $name] && ![eco_cell_p $inst]} {
      $inst rename "$::eco_prefix$name"
      incr count
    }
  }
  return $count
}

proc cell_names {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

# Hold the start's cells in place and unchanged while a step runs, and free
# them after it, with their own dont_touch as before
proc hold_start_cells {} {
  set ::held {}
  foreach inst [$::block getInsts] {
    if {[eco_cell_p $inst] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lappend ::held [list $inst [$inst isDoNotTouch]]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  puts "eco: [llength $::held] start cells held"
}

proc free_start_cells {} {
  foreach pair $::held {
    lassign $pair inst touch
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch $touch
  }
  set ::held {}
}

# Each net's pins with their cells' places
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc report_eco_timing {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
