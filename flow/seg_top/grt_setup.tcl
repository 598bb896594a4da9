# seg_top global route set-up

# Estimate the global routes from the extraction rules
# With the platform's layer values, the estimate after global routing put
# the SRAM clock pins 90 ps and the partitions' clock pins 45 ps later at
# FF than extraction of the routed wires did, so that hold repair at this
# stage padded paths between the partitions and the top that had met
# (14,103 hold buffers in seg_top-signoff-05). Estimated from the rules,
# the same routes came within 20 ps of extraction.
source $::env(GRT_ESTIMATE_TCL)

# Pad hold after global routing only where an end misses the margin
# With the padding kept in hand at ends that met the margin narrowly, this
# stage inserted 5,436 hold buffers where 280 ends missed it by at most
# 4.1 ps (trial seg_top-hold-02t).
source $::env(GRT_REPAIR_TCL)
