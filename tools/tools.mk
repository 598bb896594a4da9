# Tool commands and level targets

FLOW_HOME ?= /opt/orfs/flow
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
IMAGE_EXE ?= openroad

# Pin the thread budget
NUM_CORES := 4
SYNTH_EFFORT ?= high

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_ROOT := $(PROJECT_ROOT)/build

# Reads one variable of a level's flow configuration
orfs_value = $(shell $(ORFS_$(1)) print-$(2) 2>/dev/null | sed -n 's/^$(2): //p')

define level_rules

$(1)_WORK := $(BUILD_ROOT)/$(1)
$(1)_RESULTS := $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_REPORTS := $$($(1)_WORK)/reports/asap7/$(1)/base
$(1)_NETLIST := $$($(1)_WORK)/synth/$(1).v

# The netlist comes from gatesyn, so the flow must not remake 1_2_yosys.v
# and 1_2_yosys.sdc from the RTL; -o keeps it from doing so.
ORFS_$(1) = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$$($(1)_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(BARRED_CELLS)' \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) finish-$(1) \
  image-$(1) equiv-$(1) equiv-synth-$(1) clean-$(1)

# Synthesis: gatesyn on the level's RTL at the slow corner
$$($(1)_NETLIST): $$(wildcard $$($(1)_RTL)) $(PROJECT_ROOT)/constraints/$(1).sdc $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $$(@D)/reports
	rm -rf $$(@D)/stages
	SYNTH_TOP=$$($(1)_TOP) \
	SYNTH_FILES="$$(wildcard $$($(1)_RTL))" \
	SYNTH_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc \
	SYNTH_LIBS="$$(call orfs_value,$(1),LIB_FILES)" \
	SYNTH_LEFS="$$(call orfs_value,$(1),TECH_LEF) $$(call orfs_value,$(1),SC_LEF) $$(call orfs_value,$(1),ADDITIONAL_LEFS)" \
	SYNTH_WIRE_RC="$$(call orfs_value,$(1),SET_RC_TCL)" \
	SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_DONT_USE='$(BARRED_CELLS)' \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_REPORTS=$$(@D)/reports \
	SYNTH_STAGES=$$(@D)/stages \
	SYNTH_NETLIST=$$@ \
	NUM_CORES=$(NUM_CORES) \
	$(SYNTH_EXE) --run-record $$(@D)/reports/run.json $(PROJECT_ROOT)/tools/synth.tcl \
	  2> $$(@D)/synth.log || { tail -40 $$(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $$(@D)/synth.log || true

# Hand the netlist to the flow as if its own synthesis had made it. The
# flow does not follow its hook scripts, so a change to them starts it
# again from here.
$$($(1)_RESULTS)/1_synth.odb: $$($(1)_NETLIST) $$(wildcard $(PROJECT_ROOT)/flow/$(1)/*)
	mkdir -p $$($(1)_RESULTS)
	cp -p $$< $$($(1)_RESULTS)/1_2_yosys.v
	cp -p $(PROJECT_ROOT)/constraints/$(1).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(ORFS_$(1)) do-1_synth

synth-$(1): $$($(1)_RESULTS)/1_synth.odb

floorplan-$(1): synth-$(1)
	$$(ORFS_$(1)) floorplan

# Placement, then a DEF of it for the tools that can't read laypnr's database
place-$(1): floorplan-$(1)
	$$(ORFS_$(1)) place
	$$(ORFS_$(1)) 3_place.odb.def
	cp -p $$($(1)_RESULTS)/3_place.odb.def $$($(1)_WORK)/3_place.def

cts-$(1): place-$(1)
	$$(ORFS_$(1)) cts

route-$(1): cts-$(1)
	$$(ORFS_$(1)) route

finish-$(1): route-$(1)
	$$(ORFS_$(1)) finish

# Layout picture of the placed design (openroad draws; laypnr draws nothing)
image-$(1):
	QT_QPA_PLATFORM=offscreen \
	IMAGE_DEF=$$($(1)_WORK)/3_place.def \
	IMAGE_FILE=$$($(1)_WORK)/$(1)_placed.png \
	IMAGE_LEFS="$$(call orfs_value,$(1),TECH_LEF) $$(call orfs_value,$(1),SC_LEF) $$(call orfs_value,$(1),ADDITIONAL_LEFS)" \
	$(IMAGE_EXE) -no_init -no_splash -exit $(PROJECT_ROOT)/flow/$(1)/image.tcl

# Equivalence with the RTL, of the synthesized netlist (equiv-synth-L) or
# of the placed one with its scan chains (equiv-L). eqcheck refuses links
# and inputs in its working folder, so it runs in the real folder with its
# inputs one level below. The scan outputs leave the reference and a copy
# of the placed netlist, whose scan enable is held low.
equiv-synth-$(1): $$($(1)_NETLIST)
	$$(call equiv_job,$(1),$$($(1)_NETLIST),)

equiv-$(1):
	$$(ORFS_$(1)) 3_place.odb.v
	$$(call equiv_job,$(1),$$($(1)_RESULTS)/3_place.odb.v,scan)

clean-$(1):
	rm -rf $$($(1)_WORK)

endef

comma := ,
empty :=
space := $(empty) $(empty)

# The equivalence job: level, netlist, and "scan" where chains are stitched
define equiv_job
	rm -rf $($(1)_WORK)/equiv
	mkdir -p $($(1)_WORK)/equiv/in
	$(SYNTH_EXE) ref --top $($(1)_TOP) $(if $(3),--remove-port scan_out) \
	  $(foreach lib,$(call orfs_value,$(1),LIB_FILES),--lib $(lib)) \
	  -o $($(1)_WORK)/equiv/in/ref.v $(wildcard $($(1)_RTL))
	perl -0pe 's/,\n\s*scan_out\)/)/; s/\n\s*scan_out,//; s/\boutput (\[\d+:\d+\] )?scan_out;/wire $$1scan_out;/; s/^ TAPCELL_\S+ \S+ \(\);\n//mg' \
	  $(2) > $($(1)_WORK)/equiv/in/net.v
	cp -r $($(1)_WORK)/synth/stages $($(1)_WORK)/equiv/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(call orfs_value,$(1),LIB_FILES)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $($(1)_CLOCKS)))]"; \
	  echo "reset: {$(subst :,: ,$(subst $(space),$(comma) ,$(foreach reset,$($(1)_RESETS),$(reset):0)))}"; \
	  echo "reset_cycles: 4"; \
	  $(if $(3),echo "constants: {scan_en: 0}";) \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $($(1)_WORK)/equiv/job.yaml
	cd -P $($(1)_WORK)/equiv && $(EQUIV_EXE) --config job.yaml
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Simulation of the testbench on the RTL
.PHONY: sim
sim:
	$(SIM_EXE) sim $(BENCH_FILES) --top $(BENCH_TOP) --seed $(or $(SEED),1) $(BENCH_ARGS)

# Project checks
include $(PROJECT_ROOT)/tools/checks.mk
