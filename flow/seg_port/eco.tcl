# seg_port ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_db $::env(ECO_SOURCE)/6_final.odb
read_db $source_db
set block [ord::get_db_block]

# Take sign-off's parasitics where they were extracted from this database,
# else extract the routed wires here
proc read_parasitics {} {
  set spef_dir $::env(ECO_SPEF_DIR)
  set fresh 1
  foreach corner {SS FF} {
    set file [file join $spef_dir $corner.spef]
    if {![file exists $file] || [file mtime $file] < [file mtime $::source_db]} {
      set fresh 0
    }
  }
  if {$fresh} {
    read_spef -corner slow [file join $spef_dir SS.spef]
    read_spef -corner fast [file join $spef_dir FF.spef]
    puts "eco.tcl: parasitics from $spef_dir"
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    puts "eco.tcl: parasitics extracted from the routed wires"
  }
}
read_parasitics

# Read the constraints as after the tree, once the parasitics are in
# The port budgets count from the register that at_mean_arrival finds
# nearest the core clock's mean when the constraints are read, which must
# be the register that sign-off finds on the same parasitics.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note each net's pins and their places, and each cell's master
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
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
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance, setup and hold on the routed parasitics
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved, and route them again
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
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco.tcl: $added cells added, $resized resized, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
