# seg_top flow settings

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = seg_top
export DESIGN_NICKNAME = seg_top
export PLATFORM        = asap7

# Libraries
# Setup is closed at SS, so synthesis and placement read the slow views.
export CORNER = WC
export SDC_FILE = $(PROJECT_DIR)/constraints/seg_top.sdc

# The partition's views come from the partition build. Until they exist,
# synthesis takes the partition as a black box and the floorplan stops.
SEG_PORT_LEF ?= $(PROJECT_DIR)/build/seg_port/abstract/seg_port.lef
SEG_PORT_LIB ?= $(PROJECT_DIR)/build/seg_port/abstract/seg_port_slow.lib
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(wildcard $(SEG_PORT_LEF)) $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(wildcard $(SEG_PORT_LIB)) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# Floorplan, pins and grid
# The outline is worked out from the partition's and the SRAMs' sizes before
# the floorplan is made, then the blocks and pins are placed on it.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL       = $(TOP_FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# Placement
# After detailed placement a report times the placement at SS and routes it
# globally for its congestion map.
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_report.tcl

# Clock tree and repair
# Timing repair waits until cts_repair.tcl has hung the SRAMs on the tree
# and read the constraints again, so that port budgets follow the tree.
export TOP_SDC = $(PROJECT_DIR)/constraints/seg_top.sdc
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Run
export NUM_CORES = 4
