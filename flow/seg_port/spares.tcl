# seg_port spare cells

# Place a cluster on each point of an 8 x 4 grid over the core, then cover
# every register within 18 um, 2 um inside the bound, since legalization
# moves both
source [file join [file dirname [info script]] .. spare_cells.tcl]
spare_stage core_clk "" {--bound 18 --grid 8x4 --core 0.540,0.540,152.118,71.280}
