# seg_port spare cells

# Place a cluster on each point of an 8 x 4 grid over the core, so that
# every register lies within 20 um of one
source [file join [file dirname [info script]] .. spare_cells.tcl]
spare_stage core_clk "" {--bound 20 --grid 8x4 --core 0.540,0.540,152.118,71.280}
