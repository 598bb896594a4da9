# seg_top ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_db $::env(ECO_SOURCE)/6_final.odb
read_db $source_db
set block [ord::get_db_block]

# Take sign-off's parasitics where they were extracted from this database,
# else extract the routed wires here
set spef_dir $::env(ECO_SPEF_DIR)
set fresh 1
foreach corner {SS FF} {
  set file [file join $spef_dir $corner.spef]
  if {![file exists $file] || [file mtime $file] < [file mtime $source_db]} {
    set fresh 0
  }
}
if {$fresh} {
  read_spef -corner slow [file join $spef_dir SS.spef]
  read_spef -corner fast [file join $spef_dir FF.spef]
  puts "eco: parasitics from $spef_dir"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts "eco: parasitics extracted from the routed wires"
}
# Read the constraints as after the tree, once the parasitics are in
# The port budgets count from the register that at_mean_arrival finds
# nearest the core clock's mean when the constraints are read. Read before
# the parasitics, it took one clocked 10.6 ps after sign-off's at FF, and
# an AHB-Lite input met hold here by 11.3 ps that missed it in sign-off by
# 0.2 ps (trial seg_top-spares-03t).
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Pad the core outputs' hold 10 ps further
# Their budgets count from the register nearest the core clock's mean. Flat
# over the hierarchy that register is a partition's, whose clock path parts
# from the top's tree at the port, so the outputs' hold loses the common
# path that sign-off's top register shares with them. Four fabric outputs
# then missed hold flat by up to 1.5 ps in run seg_top-signoff-07, while
# sign-off's timing of the top met it by 5 ps.
set core_outputs [get_ports "fab*_ingress_data* fab*_egress_credit fab*_port_ready sync_tod\[*\] ahb_hreadyout ahb_hresp ahb_hrdata*"]
set_output_delay {*}[at_mean_arrival core_clk] -min -10 -add_delay $core_outputs

# Pad the core inputs' hold 10 ps further, for the same reason
# The AHB-Lite and fabric egress inputs missed hold flat by up to 9.3 ps at
# FF in trial seg_top-spares-03t, while sign-off's timing of the top met it.
set core_inputs [get_ports "fab*_ingress_credit fab*_egress_data* fab*_fabric_ready sync_tod_load sync_tod_value* \
  sync_tod_epoch sync_incr_load sync_incr_value* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* \
  ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready"]
set_input_delay {*}[at_mean_arrival core_clk] -min -10 -add_delay $core_inputs

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note each net's pins and places, and each cell's master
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

# Open the routed database for changes
remove_fillers
global_route -start_incremental

# Pad the core outputs whose hold is short flat over the hierarchy
# Sign-off's timing of the top counts their budgets from a top register,
# which shares the top's tree with the launching register. Flat, the
# register nearest the mean may be a partition's instead, whose clock path
# parts from the top's tree at the core_clk port, and that costs the
# outputs the common path's credit. In run seg_top-signoff-11, eleven
# outputs of fabric 0's second stage met hold by 26.4 ps at SS in the top's
# timing and missed it by up to 3.2 ps flat, where the reference was a
# partition register clocked 9.4 ps later, with no common path (20.2 ps of
# credit in the top's timing). Timed at both corners together, as here,
# that routed top took its reference on those outputs' own leaf (40.5 ps of
# credit at FF), so the margin above does not reach them. Each corner of the
# routed top is timed flat before the repairs, in a session of its own and
# with the pessimism of both trees counted in full, and each output short
# of FLAT_HOLD_TARGET gets as many BUFx2 before its port as the corner that
# misses most needs, at 15 ps a stage at SS and 6 at FF. One stage gave
# about 4 ps at FF in trial seg_top-flat-01t, where 10 ps had been assumed
# and two outputs ended 0.6 ps short flat. The inputs are only reported,
# since their margin above pads them.
set flat_spef [dict create]
if {$fresh} {
  foreach corner {SS FF} {
    dict set flat_spef $corner [file join $spef_dir $corner.spef]
  }
} else {
  write_spef $::env(RESULTS_DIR)/6_eco_base.spef
  foreach corner {SS FF} {
    dict set flat_spef $corner $::env(RESULTS_DIR)/6_eco_base.spef
  }
}
set flat_libs [dict create \
  SS [lsearch -all -inline -not -glob $::env(SLOW_LIB_FILES) */seg_port_*.lib] \
  FF [lsearch -all -inline -not -glob $::env(FAST_LIB_FILES) */seg_port_*.lib]]
set flat_slack [dict create]
set flat_kind [dict create]
foreach corner {SS FF} {
  set log $::env(RESULTS_DIR)/6_eco_flat_$corner.log
  set ::env(FLAT_LIBS) [dict get $flat_libs $corner]
  set ::env(FLAT_PORT_NETLIST) $::env(FLAT_PORT_VIEWS)/seg_port.v
  set ::env(FLAT_PORT_SPEF) $::env(FLAT_PORT_VIEWS)/seg_port.spef
  set ::env(FLAT_TOP_NETLIST) $::env(ECO_SOURCE)/6_final.v
  set ::env(FLAT_TOP_SPEF) [dict get $flat_spef $corner]
  set ::env(FLAT_SDC) $::env(TOP_SDC)
  if {[catch {exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) \
      [file join [file dirname [info script]] flat_ports.tcl] > $log 2>@1} error]} {
    error "eco: flat timing at $corner failed ($error), see $log"
  }
  set timed ""
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {^FLAT (output|input) (\S+) (-?[0-9.]+)$} $line -> kind port slack]} {
      dict set flat_kind $port $kind
      if {![dict exists $flat_slack $port $corner] || $slack < [dict get $flat_slack $port $corner]} {
        dict set flat_slack $port $corner $slack
      }
    } elseif {[regexp {^FLAT timed ([0-9]+)$} $line -> timed]} {
    } elseif {[regexp {^FLAT reference (.*)$} $line -> reference]} {
      puts "eco: flat reference at $corner: $reference"
    }
  }
  close $channel
  if {$timed eq "" || $timed == 0} {
    error "eco: flat timing at $corner gave no port slack, see $log"
  }
}
set flat_target $::env(FLAT_HOLD_TARGET)
set flat_step [dict create SS 15.0 FF 6.0]
set flat_buffers {}
dict for {port corners} $flat_slack {
  set stages 0
  dict for {corner slack} $corners {
    if {$slack < $flat_target} {
      set stages [expr {max($stages, int(ceil(($flat_target - $slack) / [dict get $flat_step $corner])))}]
    }
  }
  if {$stages == 0} {
    continue
  }
  set text [join [lmap {corner slack} $corners {format "%s %.1f ps" $corner $slack}] ", "]
  if {[dict get $flat_kind $port] ne "output"} {
    puts "eco: input $port holds flat only $text before the repairs, not padded here"
    continue
  }
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [get_nets -of_objects [get_ports [string map {[ \[ ] \]} $port]]]
    lappend flat_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net \
      -buffer_name flat_hold -net_name flat_hold_net \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]]
  }
  puts "eco: output $port holds flat $text, $stages stages added"
}
foreach inst [$block getInsts] {
  if {[string match flat_hold* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "eco: [llength $flat_buffers] flat hold buffers added"


# Repair slew, capacitance, setup and hold on the routed parasitics
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)

# Buffer each input port that drives logic directly
# An inverter at the port serves as well.
# Setup repair can take a port's buffer out (ahb_hready and three fabric
# inputs in trial seg_top-hold-02t), and every switching port needs one.
# The new buffers are kept from later repairs.
set port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$pin getInst] getMaster] getName]]} {
      lappend loads [get_pins [string map {[ \[ ] \]} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set box [$port getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
    -buffer_name port_buffer -net_name port_buffer_net \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  puts "eco: [$port getName] buffered"
}
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend port_buffers $inst
  }
}
puts "eco: [llength $port_buffers] port buffers added"

# Legalize the new and resized cells alone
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
puts "eco: $added cells added, $resized resized, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1

# The nets that this round added or changed were repaired on estimated
# wires. Where the level has a second round on the extracted wires of this
# routing (ECO_ROUTED_TCL, set by the make include), it runs here.
if {[info exists ::env(ECO_ROUTED_TCL)]} {
  source $::env(ECO_ROUTED_TCL)
}

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on its own extraction, which the timer takes from SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
