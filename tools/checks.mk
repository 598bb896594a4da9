# Simulator runs of the project's own checks

CHECK_THREADS := 2
SCAN_NETLIST ?= $(BUILD_ROOT)/seg_port/3_place.def

# The scripts fill in {filelist} and {top}
RESET_SIM_COMMAND := $(SIM_EXE) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f {filelist} --top {top}
SCAN_SIM_COMMAND := $(SIM_EXE) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f {filelist} --top {top}

.PHONY: check-reset-x check-reset-x-case check-scan-shift check-scan-shift-case check-scan-shift-top \
  check-scan-shift-top-case

check-reset-x:
	python3 $(PROJECT_ROOT)/scripts/four_state_reset.py --simulator '$(RESET_SIM_COMMAND)'

check-reset-x-case:
	python3 $(PROJECT_ROOT)/scripts/four_state_reset.py --bad-case --simulator '$(RESET_SIM_COMMAND)'

check-scan-shift:
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(SCAN_NETLIST) --simulator '$(SCAN_SIM_COMMAND)'

# The small case must pass as written and fail with one scan input opened
check-scan-shift-case: check-scan-shift-top-case
	python3 $(PROJECT_ROOT)/tests/cases/scan_chain/make_netlist.py $(BUILD_ROOT)/checks/scan_chain/scan_chain_case.v
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(BUILD_ROOT)/checks/scan_chain/scan_chain_case.v \
	  --simulator '$(SCAN_SIM_COMMAND)'
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(BUILD_ROOT)/checks/scan_chain/scan_chain_case.v \
	  --simulator '$(SCAN_SIM_COMMAND)' --break-chain 1 --expect-fail

# Top level, with every seg_port flattened into it
# Chain 3N + i runs through chain i of u_portN. The routed top is taken
# when it exists, else the placed one.
TOP_RESULTS := $(BUILD_ROOT)/seg_top/results/asap7/seg_top
TOP_SCAN_NETLIST ?= $(firstword $(wildcard $(TOP_RESULTS)/eco/6_final.v $(TOP_RESULTS)/base/6_final.def) \
  $(BUILD_ROOT)/seg_top/3_place.def)
PORT_SCAN_NETLIST ?= $(BUILD_ROOT)/seg_port/abstract/seg_port.v
TOP_CHAIN_CLOCKS := $(subst $(space),$(comma),$(foreach n,0 1 2 3 4 5 6 7,core_clk rx$(n)_clk tx$(n)_clk))
TOP_SCAN_THREADS := 4
TOP_SCAN_SIM_COMMAND := $(SIM_EXE) sim -nospecify --threads $(TOP_SCAN_THREADS) --build-threads $(TOP_SCAN_THREADS) \
  -f {filelist} --top {top}

check-scan-shift-top:
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(TOP_SCAN_NETLIST) --partition seg_port=$(PORT_SCAN_NETLIST) \
	  $(foreach lef,$(call orfs_value,seg_top,SRAM_LEFS),--macro-lef $(lef)) \
	  --chain-clocks $(TOP_CHAIN_CLOCKS) --simulator '$(TOP_SCAN_SIM_COMMAND)' --timeout 600

# The small hierarchy must pass from its DEF and its Verilog, and fail with
# a flop inside u_part1 cut off
SCAN_CASE := $(BUILD_ROOT)/checks/scan_hierarchy
SCAN_CASE_ARGS := --partition scan_part_case=$(SCAN_CASE)/scan_part_case.v --macro-lef $(SCAN_CASE)/case_ram.lef \
  --chain-clocks core_clk,line0_clk,core_clk,line1_clk --simulator '$(SCAN_SIM_COMMAND)'

check-scan-shift-top-case:
	python3 $(PROJECT_ROOT)/tests/cases/scan_chain/make_hierarchy.py $(SCAN_CASE)
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(SCAN_CASE)/scan_top_case.def $(SCAN_CASE_ARGS)
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(SCAN_CASE)/scan_top_case.v $(SCAN_CASE_ARGS)
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(SCAN_CASE)/scan_top_case.def $(SCAN_CASE_ARGS) \
	  --break-chain 2 --expect-fail

# Flat timing and clock report of the routed hierarchy, timed by laypnr
HIER_TIMER := $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)
HIER_LIBS_SS = $(call orfs_value,seg_port,WC_NLDM_LIB_FILES) $(call orfs_value,seg_top,SRAM_LIBS)
HIER_LIBS_FF = $(call orfs_value,seg_port,BC_NLDM_LIB_FILES) $(call orfs_value,seg_top,SRAM_LIBS)
HIER_ARGS = --timer '$(HIER_TIMER)' --libs-SS "$(HIER_LIBS_SS)" --libs-FF "$(HIER_LIBS_FF)" \
  --set-rc "$(call orfs_value,seg_top,SET_RC_TCL)"

.PHONY: check-hierarchy check-hierarchy-case

check-hierarchy:
	python3 $(PROJECT_ROOT)/scripts/hier_report.py $(HIER_ARGS) --out $(BUILD_ROOT)/checks/hierarchy

# One RX input of port 3 slowed by a large wire must fail its spread
check-hierarchy-case:
	python3 $(PROJECT_ROOT)/scripts/hier_report.py $(HIER_ARGS) --corners SS \
	  --extra-spef u_port3=$(PROJECT_ROOT)/tests/cases/hierarchy/slow_rx_input.spef \
	  --out $(BUILD_ROOT)/checks/hierarchy_case --expect-fail "port 3 RX spread SS"
