# Top netlist and estimated parasitics

# Read the libraries first, because the parasitics are written in their
# units and come out scaled wrongly without them.
foreach lib $::env(HIER_LIBS) {
  read_liberty $lib
}

# Read the top's placed, clock-tree or globally routed database
read_db $::env(HIER_TOP_DB)
source $::env(HIER_SET_RC)

# Write the netlist that the flat timing reads
write_verilog $::env(HIER_OUT)/seg_top.v

# Estimate the top's wires
estimate_parasitics -$::env(HIER_ESTIMATE) -spef_file $::env(HIER_OUT)/seg_top.spef
puts "HIER estimated [llength [get_nets *]] nets of the top"
