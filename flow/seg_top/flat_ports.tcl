# Hold slack of seg_top's core ports, flat over the hierarchy at one corner
#
# The ECO round runs this in a session of its own for each corner, on the
# routed top and the partitions' final netlist and parasitics, and pads the
# core outputs that it finds short. The port budgets count from the
# register that at_mean_arrival finds nearest the core clock's mean, and
# flat that may be a partition's register, whose clock path parts from the
# top's tree at the core_clk port, or a top register that shares the tree
# with the launching one. Clock reconvergence pessimism is left in, so
# that the slack holds whichever of them the reference is.
#
# Reads FLAT_LIBS, FLAT_PORT_NETLIST, FLAT_PORT_SPEF, FLAT_TOP_NETLIST,
# FLAT_TOP_SPEF and FLAT_SDC, and prints one line for each core port with
# a hold path: "FLAT output|input PORT SLACK", SLACK in ps.

set ports {0 1 2 3 4 5 6 7}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design seg_top
read_spef $::env(FLAT_TOP_SPEF)
foreach n $ports {
  read_spef -path u_port$n $::env(FLAT_PORT_SPEF)
}

# Sign-off's functional mode, with the partitions' crossing bounds, since
# flat their Gray pointers and reset copies would be timed as synchronous
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach n $ports {
  foreach line [list rx${n}_clk tx${n}_clk] {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $line] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks $line] -to [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $line]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $line]
  }
}
set sta_crpr_enabled 0
puts "FLAT reference [at_mean_arrival core_clk]"

set outputs [get_ports "fab*_ingress_data* fab*_egress_credit fab*_port_ready sync_tod\[*\] ahb_hreadyout ahb_hresp ahb_hrdata*"]
set inputs [get_ports "fab*_ingress_credit fab*_egress_data* fab*_fabric_ready sync_tod_load sync_tod_value* \
  sync_tod_epoch sync_incr_load sync_incr_value* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* \
  ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready"]
if {[llength $outputs] == 0 || [llength $inputs] == 0} {
  error "flat_ports: no core ports found"
}
set timed 0
foreach {kind list side} [list output $outputs -to input $inputs -from] {
  foreach port $list {
    set path [find_timing_paths -path_delay min $side $port]
    if {[llength $path] == 0} {
      continue
    }
    puts [format "FLAT %s %s %.2f" $kind [get_full_name $port] [get_property $path slack]]
    incr timed
  }
}
puts "FLAT timed $timed"
