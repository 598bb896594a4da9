# seg_port clock tree set-up

# Estimate clock wires on M5, where the tree is routed
# The platform's clock estimate is for thin layers and more than doubles
# the resistance that the router's clock wires have.
set_wire_rc -clock -layer M5
