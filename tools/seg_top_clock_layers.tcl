# Layers of the top's upper clock nets

# laypnr's routers keep the nets that cts_repair.tcl lists to M5 to M7.
set_net_routing -layers M5-M7 $::upper_clock_nets
