# seg_top flow settings

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = seg_top
export DESIGN_NICKNAME = seg_top
export PLATFORM        = asap7

# Libraries
# Setup is closed at SS, so synthesis reads the slow views. Placement,
# the tree and every repair see the fast corner too, where hold binds.
# LVT joins the RVT cells for the clock tree and for repair.
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = RVT LVT
# Taps are the partition's LVT master, since the well check counts a tap
# inside a partition only if the top places that master too.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export SDC_FILE = $(PROJECT_DIR)/constraints/seg_top.sdc

# The partition's views come from the partition build. Until they exist,
# synthesis takes the partition as a black box and the floorplan stops.
SEG_PORT_VIEWS ?= $(PROJECT_DIR)/build/seg_port/abstract
SEG_PORT_LEF = $(SEG_PORT_VIEWS)/seg_port.lef
SEG_PORT_GDS = $(SEG_PORT_VIEWS)/seg_port.gds
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(wildcard $(SEG_PORT_LEF)) $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(wildcard $(SEG_PORT_VIEWS)/seg_port_slow.lib) $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(SEG_PORT_VIEWS)/seg_port_fast.lib) $(SRAM_LIBS)

# The partitions' layout is merged into the GDS. The SRAMs have none.
export ADDITIONAL_GDS = $(wildcard $(SEG_PORT_GDS))
export GDS_ALLOW_EMPTY = fakeram.*

# Floorplan, pins and grid
# The outline is worked out from the partition's and the SRAMs' sizes before
# the floorplan is made, then the blocks and pins are placed on it.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL       = $(TOP_FLOW_DIR)/pdn.tcl

# Scan
# The top's flops are swapped for scan flops after the floorplan and
# stitched behind the partitions' core chains once they are placed.
export POST_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# Placement
# After detailed placement a report times the placement at SS and routes it
# globally for its congestion map.
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_report.tcl
# Spare clusters join once the chains are stitched and repair is done,
# before the cells are legalized
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/spares.tcl

# Clock tree and repair
# Timing repair waits until cts_repair.tcl has hung the SRAMs on the tree
# and read the constraints again, so that port budgets follow the tree.
export TOP_SDC = $(PROJECT_DIR)/constraints/seg_top.sdc
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_setup.tcl

# The tree is built of the largest LVT buffers, as the partition's is of
# large ones, so that both levels scale alike between corners. Clusters of
# up to 64 sinks across 100 um take the core clock's tree from 11 to 14
# levels down to 9 to 12, and from 531-559 ps to 428-464 ps at placement,
# because the deepest branches behind the clock gates set the latency
# that the rest is padded to. The builder counts each partition's own
# insertion delay from its Liberty, so the partitions' clock pins are
# reached that much earlier than the top's registers. Skew is bounded at
# 30 ps of the top's 40, the rest kept for routing. A fabric stage's
# registers run along its bus for up to 460 um under one clock gate, so the
# builder may copy clock gates for their far clusters.
export CLOCK_TREE_CELL = BUFx24_ASAP7_75t_L
export CTS_ARGS = -repair_clock_nets -clone_clock_gates -max_skew 30 \
  -buf_list $(CLOCK_TREE_CELL) -root_buf $(CLOCK_TREE_CELL) \
  -sink_clustering_size 64 -sink_clustering_max_diameter 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
# The repairs after the tree and after global routing aim 20 ps past zero
# setup, since routing and sign-off's extraction moved the worst core path
# of trial seg_top-hold-11t from there to +5 ps.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
# The ECO times the routed wires on sign-off's own extraction, where the
# estimates' error no longer applies, so it pads hold to 5 ps, and only at
# ends that miss that (ECO_HOLD_ARGS). At 10 ps its hold repair added 1,816
# buffers in trial t1 at ends of +8 to +10 ps and took the AHB-Lite input
# path from +21 to +5 ps of setup, and at 5 ps still 929 at ends that met.
export ECO_HOLD_MARGIN = 5
# The ECO round times the core ports' hold flat over the hierarchy
# (flat_ports.tcl) and pads the outputs whose slack there lies under this,
# in ps.
export FLAT_HOLD_TARGET = 10
export FLAT_PORT_VIEWS = $(SEG_PORT_VIEWS)
export TNS_END_PERCENT = 100

# Routing
# Global routes are estimated from the extraction rules before their
# repair (grt_setup.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Run
export NUM_CORES = 4
