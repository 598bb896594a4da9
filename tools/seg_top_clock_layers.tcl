# Layers of the top's upper clock nets

# laypnr's routers keep the nets that cts_repair.tcl lists to M4 to M7.
set_net_routing -layers M4-M7 $::upper_clock_nets
