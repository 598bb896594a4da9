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
	python3 $(PROJECT_ROOT)/tests/cases/scan_chain/make_spare_cases.py $(BUILD_ROOT)/checks/scan_spares
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(BUILD_ROOT)/checks/scan_spares/spare_case.v \
	  --simulator '$(SCAN_SIM_COMMAND)'
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(BUILD_ROOT)/checks/scan_spares/spare_loaded_case.v \
	  --simulator '$(SCAN_SIM_COMMAND)' --expect-fail
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(BUILD_ROOT)/checks/scan_spares/spare_clocked_case.v \
	  --simulator '$(SCAN_SIM_COMMAND)' --expect-fail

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

# The top's parasitics per corner come from sign-off's own extraction when
# it is newer than the routed netlist, else the flow's single SPEF serves
# both corners. Name the run with HIER_RUN for the skew report.
HIER_RUN ?=
HIER_PARASITICS := $(BUILD_ROOT)/signoff/seg_top/parasitics
HIER_SPEF_ARGS = $(foreach corner,SS FF,$(if $(shell test $(HIER_PARASITICS)/$(corner).spef -nt \
  $(TOP_RESULTS)/eco/6_final.v && echo newer),--top-spef-$(corner) $(HIER_PARASITICS)/$(corner).spef))

check-hierarchy:
	python3 $(PROJECT_ROOT)/scripts/hier_report.py $(HIER_ARGS) $(HIER_SPEF_ARGS) --out $(BUILD_ROOT)/checks/hierarchy \
	  --skew-report $(PROJECT_ROOT)/doc/skew_report.rst --run-name '$(HIER_RUN)'

# One RX input of port 3 slowed by a large wire must fail its spread
check-hierarchy-case:
	python3 $(PROJECT_ROOT)/scripts/hier_report.py $(HIER_ARGS) --corners SS \
	  --extra-spef u_port3=$(PROJECT_ROOT)/tests/cases/hierarchy/slow_rx_input.spef \
	  --out $(BUILD_ROOT)/checks/hierarchy_case --expect-fail "port 3 RX spread SS"

# Hand-off views read back against the final netlist and the die outline.
# A partition keeps M7 and above free for the top, and the top keeps M8
# and M9 free for the chip.
VIEWS_LAYERS_seg_port := --blocked-layers M1,M2,M3,M4,M5,M6 --free-layers M7,M8,M9
VIEWS_LAYERS_seg_top := --blocked-layers M1,M2,M3,M4,M5,M6,M7 --free-layers M8,M9

.PHONY: check-views-seg_port check-views-seg_top check-views-case

check-views-seg_port check-views-seg_top: check-views-%:
	python3 $(PROJECT_ROOT)/scripts/check_views.py --top $* --netlist $($*_VIEWS)/$*.v --def $($*_VIEWS)/$*.def \
	  --lef $($*_VIEWS)/$*.lef --liberty $(foreach corner,slow typ fast,$($*_VIEWS)/$*_$(corner).lib) $(VIEWS_LAYERS_$*)

# The small L-shaped block must pass as written, and fail with a direction
# flipped, a pin dropped, its notch blocked on M6, its body left open on M3
# and the strip to its set-back notch pin closed
VIEWS_CASE := $(PROJECT_ROOT)/tests/cases/views
VIEWS_CASE_ARGS := --top view_case --netlist $(VIEWS_CASE)/view_case.v --def $(VIEWS_CASE)/view_case.def \
  --liberty $(VIEWS_CASE)/view_case_typ.lib $(VIEWS_LAYERS_seg_top)

check-views-case:
	python3 $(PROJECT_ROOT)/scripts/check_views.py $(VIEWS_CASE_ARGS) --lef $(VIEWS_CASE)/view_case.lef
	python3 $(PROJECT_ROOT)/scripts/check_views.py $(VIEWS_CASE_ARGS) --lef $(VIEWS_CASE)/flipped_direction.lef \
	  --expect-fail "valid is input"
	python3 $(PROJECT_ROOT)/scripts/check_views.py $(VIEWS_CASE_ARGS) --lef $(VIEWS_CASE)/dropped_pin.lef \
	  --expect-fail "port data_out[2] has no pin"
	python3 $(PROJECT_ROOT)/scripts/check_views.py $(VIEWS_CASE_ARGS) --lef $(VIEWS_CASE)/blocked_notch.lef \
	  --expect-fail "outside the outline are blocked on M6"
	python3 $(PROJECT_ROOT)/scripts/check_views.py $(VIEWS_CASE_ARGS) --lef $(VIEWS_CASE)/open_body.lef \
	  --expect-fail "inside the outline are open on M3"
	python3 $(PROJECT_ROOT)/scripts/check_views.py $(VIEWS_CASE_ARGS) --lef $(VIEWS_CASE)/enclosed_pin.lef \
	  --expect-fail "pin sync_in cannot be reached"

# Spare cells of a level against its distance bound, and for the top the
# fix class of each unit. The placed levels are read unless a DEF is given.
.PHONY: check-spares-seg_port check-spares-seg_top check-spares-case

SPARE_PORT_DEF ?= $(BUILD_ROOT)/seg_port/3_place.def
SPARE_TOP_DEF ?= $(BUILD_ROOT)/seg_top/3_place.def
SPARE_UNITS := --unit ahb='u_ahb_slave.*,u_register*.*,u_core_reset.*' --unit tod='u_tod_counter.*,u_tod_distribution.*' \
  --unit-macro hist='u_hist*.u_ram' --unit bank='u_bank_interface*.*' --unit fabric='u_fabric*.*' \
  --min-clusters ahb=2 --min-clusters tod=2 --min-clusters hist=2

check-spares-seg_port:
	mkdir -p $(BUILD_ROOT)/checks/spares
	python3 $(PROJECT_ROOT)/scripts/spare_report.py $(SPARE_PORT_DEF) --bound-um 20 --core-clock core_clk,rx_clk,tx_clk \
	  --out $(BUILD_ROOT)/checks/spares/seg_port.txt

check-spares-seg_top:
	mkdir -p $(BUILD_ROOT)/checks/spares
	python3 $(PROJECT_ROOT)/scripts/spare_report.py $(SPARE_TOP_DEF) --bound-um 50 \
	  $(foreach lef,$(call orfs_value,seg_top,SRAM_LEFS),--lef $(lef)) --lef $(BUILD_ROOT)/seg_port/abstract/seg_port.lef \
	  $(SPARE_UNITS) --out $(BUILD_ROOT)/checks/spares/seg_top.txt

# The small level must pass as written, and fail with a spare output
# loaded, a register out of reach, one cut off by a macro and a unit short
# of the fix class
SPARE_CASE := $(BUILD_ROOT)/checks/spare_cases
SPARE_CASE_ARGS := --lef $(SPARE_CASE)/case_ram.lef --bound-um 40 --unit ctrl='u_ctrl.*' --unit-net ram=u_ram --min-clusters ctrl=3

check-spares-case:
	python3 $(PROJECT_ROOT)/tests/cases/spares/make_cases.py $(SPARE_CASE)
	python3 $(PROJECT_ROOT)/scripts/spare_report.py $(SPARE_CASE)/good.def $(SPARE_CASE_ARGS)
	python3 $(PROJECT_ROOT)/scripts/spare_report.py $(SPARE_CASE)/good.def $(SPARE_CASE_ARGS) \
	  --unit-macro ram_pins=u_ram --min-clusters ram_pins=2 --fix-logic 22 --fix-flops 4
	python3 $(PROJECT_ROOT)/scripts/spare_report.py $(SPARE_CASE)/loaded_output.def $(SPARE_CASE_ARGS) \
	  --expect-fail "no spare output is loaded"
	python3 $(PROJECT_ROOT)/scripts/spare_report.py $(SPARE_CASE)/far_register.def $(SPARE_CASE_ARGS) \
	  --expect-fail "largest register distance"
	python3 $(PROJECT_ROOT)/scripts/spare_report.py $(SPARE_CASE)/blocked_register.def $(SPARE_CASE_ARGS) \
	  --expect-fail "cut off by macros"
	python3 $(PROJECT_ROOT)/scripts/spare_report.py $(SPARE_CASE)/good.def $(SPARE_CASE_ARGS) --unit pipe='u_pipe.data_reg*' \
	  --expect-fail "short of the fix class"
