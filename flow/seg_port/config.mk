# seg_port flow settings

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = seg_port

# Design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/port/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/seg_port.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/seg_port.v

# Libraries
# Synthesis maps at the slow corner; placement and repair see both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =

# Floorplan
# The outline is the one fixed at RTL freeze, so that no synthesis setting
# moves the partition and with it the top. The plan derives it.
export DIE_AREA = 0 0 152.658 71.820
export CORE_AREA = 0.540 0.540 152.118 71.280
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/line_flops.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
# Spare clusters join once the chains are stitched and repair is done,
# before the cells are legalized
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_report.tcl

# Clock tree and repair
# The tree is built of large LVT buffers and bounded in skew, because the
# builder otherwise spends skew on timing.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_setup.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -max_skew 40
# The flow's own repair after the tree is skipped, because the port budgets
# follow the tree only once the constraints are read again in cts_repair.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_repair.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/seg_port.sdc
# Cells ahead of the forwarded clock's inverter, derived in the clock tree record
export TX_FORWARD_DELAY = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
