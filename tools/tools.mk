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
# A level's own laypnr settings, kept in its database from the floorplan
# on, are in tools/L_settings.tcl where it has one.
ORFS_$(1) = $(if $(wildcard $(PROJECT_ROOT)/tools/$(1)_settings.tcl),LAYOUT_SETTINGS_TCL=$(PROJECT_ROOT)/tools/$(1)_settings.tcl) \
  $(if $(wildcard $(PROJECT_ROOT)/tools/$(1)_estimates.tcl),GRT_ESTIMATE_TCL=$(PROJECT_ROOT)/tools/$(1)_estimates.tcl) \
  $(if $(wildcard $(PROJECT_ROOT)/tools/$(1)_clock_layers.tcl),CLOCK_LAYERS_TCL=$(PROJECT_ROOT)/tools/$(1)_clock_layers.tcl) \
  $(if $(wildcard $(PROJECT_ROOT)/tools/$(1)_grt_repair.tcl),GRT_REPAIR_TCL=$(PROJECT_ROOT)/tools/$(1)_grt_repair.tcl) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$$($(1)_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(or $($(1)_LAYOUT_BARRED_CELLS),$(BARRED_CELLS))' \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) finish-$(1) \
  image-$(1) image-route-$(1) eco-$(1) views-$(1) equiv-$(1) equiv-synth-$(1) clean-$(1)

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
# again from here. The scripts that only read or draw a result, and the
# ECO round, which runs on the routed database, are left out.
$(1)_AFTER_FLOW := eco.tcl flat_ports.tcl views.tcl image.tcl route_image.tcl clock_report.tcl tree_report.tcl feed_points.py

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_NETLIST) $(wildcard $(PROJECT_ROOT)/tools/$(1)_settings.tcl) \
  $(wildcard $(PROJECT_ROOT)/tools/$(1)_estimates.tcl $(PROJECT_ROOT)/tools/$(1)_clock_layers.tcl $(PROJECT_ROOT)/tools/$(1)_grt_repair.tcl) \
  $$(filter-out $$(addprefix $(PROJECT_ROOT)/flow/$(1)/,$$($(1)_AFTER_FLOW)),$$(wildcard $(PROJECT_ROOT)/flow/$(1)/*)) \
  $(wildcard $(PROJECT_ROOT)/flow/*.tcl $(PROJECT_ROOT)/flow/*.py)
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

# ECO round on the routed database, where the level has flow/L/eco.tcl,
# with a second round of laypnr's routed repair from tools/L_eco_routed.tcl
# where the level has that file. It writes the flow variant eco, whose
# final report and GDS the flow then makes as for the base run.
# Sign-off's parasitics of the base
# database are used where a run on it (-D variant=base, --out
# build/signoff/L-base) is newer than that database.
$(1)_ECO_RESULTS := $$($(1)_WORK)/results/asap7/$(1)/eco
$(1)_FINAL := $$(if $$(wildcard $(PROJECT_ROOT)/flow/$(1)/eco.tcl),$$($(1)_ECO_RESULTS),$$($(1)_RESULTS))

$$($(1)_ECO_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/$(1)/eco.tcl \
  $(wildcard $(PROJECT_ROOT)/flow/$(1)/flat_ports.tcl $(PROJECT_ROOT)/tools/$(1)_eco_routed.tcl)
	rm -rf $$($(1)_ECO_RESULTS)
	ECO_SOURCE=$$($(1)_RESULTS) ECO_SPEF_DIR=$(BUILD_ROOT)/signoff/$(1)-base/parasitics \
	  $(if $(wildcard $(PROJECT_ROOT)/tools/$(1)_eco_routed.tcl),ECO_ROUTED_TCL=$(PROJECT_ROOT)/tools/$(1)_eco_routed.tcl) \
	  ECO_HOLD_ARGS=-hold_missed_only \
	  $$(ORFS_$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp -p $$($(1)_ECO_RESULTS)/6_1_fill.sdc $$($(1)_ECO_RESULTS)/6_final.sdc
	$$(ORFS_$(1)) FLOW_VARIANT=eco do-6_report do-gds

eco-$(1): finish-$(1)
	$(MAKE) --no-print-directory $$($(1)_ECO_RESULTS)/6_final.gds

# Views for the level above, from the final database: the LEF abstract and
# Liberty at the slow, typical and fast corners, each in a session of its
# own so that no corner's delays leak into another's. Their constraints
# drop set_driving_cell, which would count a driver into every arc. A level
# that holds blocks names their Liberty in L_VIEW_LIBS, where $$corner
# stands for the corner. The abstract's obstructions end at the level's top
# routing layer.
$(1)_VIEWS := $$($(1)_WORK)/abstract

views-$(1): $$(if $$(wildcard $(PROJECT_ROOT)/flow/$(1)/eco.tcl),eco-$(1),finish-$(1))
	mkdir -p $$($(1)_VIEWS)
	grep -v set_driving_cell $(PROJECT_ROOT)/constraints/$(1).sdc > $$($(1)_VIEWS)/$(1)_views.sdc
	for view in slow:WC typ:TC fast:BC; do \
	  corner=$$$${view%%:*}; \
	  VIEW_CORNER=$$$$corner \
	  VIEW_LIBS="$$$$($$(ORFS_$(1)) print-$$$${view##*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p') $$($(1)_VIEW_LIBS)" \
	  VIEW_DB=$$($(1)_FINAL)/6_final.odb VIEW_SPEF=$$($(1)_FINAL)/6_final.spef \
	  VIEW_SDC=$$($(1)_VIEWS)/$(1)_views.sdc VIEW_DIR=$$($(1)_VIEWS) VIEW_NAME=$(1) \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/$(1)/views.tcl \
	    > $$($(1)_VIEWS)/$(1)_$$$$corner.log 2>&1 || { tail -20 $$($(1)_VIEWS)/$(1)_$$$$corner.log; exit 1; }; \
	done
	VIEW_DB=$$($(1)_FINAL)/6_final.odb VIEW_DIR=$$($(1)_VIEWS) VIEW_NAME=$(1) \
	  VIEW_TOP_LAYER=$$(call orfs_value,$(1),MAX_ROUTING_LAYER) \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/$(1)/views.tcl \
	  > $$($(1)_VIEWS)/$(1)_lef.log 2>&1 || { tail -20 $$($(1)_VIEWS)/$(1)_lef.log; exit 1; }
	cp -p $$($(1)_FINAL)/6_final.gds $$($(1)_VIEWS)/$(1).gds
	cp -p $$($(1)_FINAL)/6_final.v $$($(1)_VIEWS)/$(1).v
	cp -p $$($(1)_FINAL)/6_final.spef $$($(1)_VIEWS)/$(1).spef
	cp -p $$($(1)_FINAL)/6_final.def $$($(1)_VIEWS)/$(1).def
	cp -p $(PROJECT_ROOT)/constraints/$(1).sdc $(PROJECT_ROOT)/constraints/$(1)_shift.sdc $$($(1)_VIEWS)/
	ls -l $$($(1)_VIEWS)

# Layout picture of the placed design (openroad draws; laypnr draws nothing)
image-$(1):
	QT_QPA_PLATFORM=offscreen \
	IMAGE_DEF=$$($(1)_WORK)/3_place.def \
	IMAGE_FILE=$$($(1)_WORK)/$(1)_placed.png \
	IMAGE_LEFS="$$(call orfs_value,$(1),TECH_LEF) $$(call orfs_value,$(1),SC_LEF) $$(call orfs_value,$(1),ADDITIONAL_LEFS)" \
	$(IMAGE_EXE) -no_init -no_splash -exit $(PROJECT_ROOT)/flow/$(1)/image.tcl

# Layout picture of the routed design
image-route-$(1):
	QT_QPA_PLATFORM=offscreen \
	IMAGE_DEF=$$($(1)_FINAL)/6_final.def \
	IMAGE_FILE=$$($(1)_WORK)/$(1)_routed.png \
	IMAGE_LEFS="$$(call orfs_value,$(1),TECH_LEF) $$(call orfs_value,$(1),SC_LEF) $$(call orfs_value,$(1),ADDITIONAL_LEFS)" \
	$(IMAGE_EXE) -no_init -no_splash -exit $(PROJECT_ROOT)/flow/$(1)/route_image.tcl
	convert $$($(1)_WORK)/$(1)_routed.png -colors 32 PNG8:$$($(1)_WORK)/$(1)_routed_small.png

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

# Clock tree of the routed top, walked back from its latest and earliest
# registers and from two partition clock pins to the core clock's pin
.PHONY: tree-report-seg_top
tree-report-seg_top:
	TREE_DB=$(seg_top_FINAL)/6_final.odb TREE_SDC=$(seg_top_FINAL)/6_final.sdc \
	TREE_SPEF=$(seg_top_FINAL)/6_final.spef TREE_LIBS="$(call orfs_value,seg_top,SLOW_LIB_FILES)" \
	TREE_EXTRA_PINS="u_port0/core_clk u_port7/core_clk" \
	$(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/seg_top/tree_report.tcl


# Simulation of the testbench on the RTL
.PHONY: sim
sim:
	$(SIM_EXE) sim $(BENCH_FILES) --top $(BENCH_TOP) --seed $(or $(SEED),1) $(BENCH_ARGS)

# Project checks
include $(PROJECT_ROOT)/tools/checks.mk
