# Release 1.2 ECO of the top: synthesis of the patched RTL, the netlist
# patch, and the layout round on release 1.1's routed database

ECO_WORK := $(BUILD_ROOT)/seg_top_eco
ECO_NETLIST := $(ECO_WORK)/synth/seg_top.v
ECO_PATCH_DIR := $(ECO_WORK)/patch
ECO_RESULTS := $(seg_top_WORK)/results/asap7/seg_top/ahb_error
ECO_START := $(seg_top_ECO_RESULTS)
ECO_RTL = $(addprefix $(PROJECT_ROOT)/$(ECO_SOURCE)/,$(wildcard $(seg_top_RTL)))

# The new registers join the chain behind the slave's ready register
ECO_SCAN_ANCHOR := u_ahb_slave.hreadyout$$_DFFE_PP_

.PHONY: synth-seg_top_eco patch-seg_top_eco edit-seg_top_eco repair-seg_top_eco eco-seg_top_eco \
  views-seg_top_eco image-route-seg_top_eco

# Synthesis of the patched copy, with the base's script, constraints and
# libraries
$(ECO_NETLIST): $(ECO_SOURCE)/patch.done $(PROJECT_ROOT)/constraints/seg_top.sdc \
  $(PROJECT_ROOT)/tools/synth.tcl $(seg_top_NETLIST)
	mkdir -p $(@D)/reports
	rm -rf $(@D)/stages
	SYNTH_TOP=seg_top \
	SYNTH_FILES="$(ECO_RTL)" \
	SYNTH_SDC=$(PROJECT_ROOT)/constraints/seg_top.sdc \
	SYNTH_LIBS="$(call orfs_value,seg_top,LIB_FILES)" \
	SYNTH_LEFS="$(call orfs_value,seg_top,TECH_LEF) $(call orfs_value,seg_top,SC_LEF) $(call orfs_value,seg_top,ADDITIONAL_LEFS)" \
	SYNTH_WIRE_RC="$(call orfs_value,seg_top,SET_RC_TCL)" \
	SYNTH_MACRO_LIBS="$(seg_top_MACRO_LIBS)" \
	SYNTH_BLACKBOXES="$(seg_top_BLACKBOXES)" \
	SYNTH_DONT_USE='$(BARRED_CELLS)' \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_REPORTS=$(@D)/reports \
	SYNTH_STAGES=$(@D)/stages \
	SYNTH_NETLIST=$@ \
	NUM_CORES=$(NUM_CORES) \
	$(SYNTH_EXE) --run-record $(@D)/reports/run.json $(PROJECT_ROOT)/tools/synth.tcl \
	  2> $(@D)/synth.log || { tail -40 $(@D)/synth.log; exit 1; }

synth-seg_top_eco: $(ECO_NETLIST)

# Cells, nets and endpoint edits that take the start to the new netlist
$(ECO_PATCH_DIR)/edit.tcl: $(ECO_NETLIST) $(ECO_START)/6_final.gds $(PROJECT_ROOT)/scripts/eco_patch.py
	mkdir -p $(@D)
	python3 $(PROJECT_ROOT)/scripts/eco_patch.py --new $(ECO_NETLIST) --start $(ECO_START)/6_final.v \
	  --top seg_top $(foreach lib,$(call orfs_value,seg_top,LIB_FILES),--lib $(lib)) \
	  --prefix eco12_ --ignore 'port/scan_out*' --ignore 'u_port*/scan_in' \
	  --tcl $@.new --report $(@D)/report.json --list $(@D)/cells.tsv | tee $(@D)/patch.log
	mv $@.new $@

patch-seg_top_eco: $(ECO_PATCH_DIR)/edit.tcl

# One layout step of the ECO: input database, script, log name
ECO_FLOW = ECO_FLOW_DIR=$(PROJECT_ROOT)/flow/seg_top_eco ECO_IN=$(1) ECO_EDITS=$(ECO_PATCH_DIR)/edit.tcl \
	  ECO_LIST=$(ECO_PATCH_DIR)/cells.tsv ECO_SCAN_ANCHOR='$(ECO_SCAN_ANCHOR)' \
	  ECO_ROUTED_TCL=$(PROJECT_ROOT)/tools/seg_top_eco12_repair.tcl \
	  $(ORFS_seg_top) FLOW_VARIANT=ahb_error run RUN_SCRIPT=$(PROJECT_ROOT)/flow/seg_top_eco/$(2).tcl \
	  RUN_LOG_NAME_STEM=$(3)

# Edit, legalization and routing of the changed nets
$(ECO_RESULTS)/7_3_route.odb: $(ECO_PATCH_DIR)/edit.tcl $(PROJECT_ROOT)/flow/seg_top_eco/edit.tcl \
  $(PROJECT_ROOT)/flow/seg_top_eco/common.tcl
	mkdir -p $(@D)
	rm -f $(ECO_RESULTS)/7_*.odb $(ECO_RESULTS)/6_*
	$(call ECO_FLOW,$(ECO_START)/6_final.odb,edit,7_1_edit)

edit-seg_top_eco: $(ECO_RESULTS)/7_3_route.odb

# Repair on the routed wires
$(ECO_RESULTS)/7_4_repair.odb: $(ECO_RESULTS)/7_3_route.odb $(PROJECT_ROOT)/flow/seg_top_eco/repair.tcl \
  $(PROJECT_ROOT)/tools/seg_top_eco12_repair.tcl
	rm -f $(ECO_RESULTS)/6_*
	$(call ECO_FLOW,$<,repair,7_4_repair)

repair-seg_top_eco: $(ECO_RESULTS)/7_4_repair.odb

# Fill, then the flow's final report and GDS of the variant
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/7_4_repair.odb $(PROJECT_ROOT)/flow/seg_top_eco/fill.tcl
	$(call ECO_FLOW,$<,fill,7_5_fill)
	cp -p $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_seg_top) FLOW_VARIANT=ahb_error do-6_report do-gds

eco-seg_top_eco: $(ECO_RESULTS)/6_final.gds

# Hand-off views of release 1.2, from the ECO's database, as views-seg_top
# makes them for release 1.1
ECO_VIEWS := $(ECO_WORK)/abstract

views-seg_top_eco: eco-seg_top_eco
	mkdir -p $(ECO_VIEWS)
	grep -v set_driving_cell $(PROJECT_ROOT)/constraints/seg_top.sdc > $(ECO_VIEWS)/seg_top_views.sdc
	for view in slow:WC typ:TC fast:BC; do \
	  corner=$${view%%:*}; \
	  VIEW_CORNER=$$corner \
	  VIEW_LIBS="$$($(ORFS_seg_top) print-$${view##*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p') $(seg_top_VIEW_LIBS)" \
	  VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	  VIEW_SDC=$(ECO_VIEWS)/seg_top_views.sdc VIEW_DIR=$(ECO_VIEWS) VIEW_NAME=seg_top \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/seg_top/views.tcl \
	    > $(ECO_VIEWS)/seg_top_$$corner.log 2>&1 || { tail -20 $(ECO_VIEWS)/seg_top_$$corner.log; exit 1; }; \
	done
	VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_DIR=$(ECO_VIEWS) VIEW_NAME=seg_top \
	  VIEW_TOP_LAYER=$(call orfs_value,seg_top,MAX_ROUTING_LAYER) \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/seg_top/views.tcl \
	  > $(ECO_VIEWS)/seg_top_lef.log 2>&1 || { tail -20 $(ECO_VIEWS)/seg_top_lef.log; exit 1; }
	cp -p $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/seg_top.gds
	cp -p $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/seg_top.v
	cp -p $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS)/seg_top.spef
	cp -p $(ECO_RESULTS)/6_final.def $(ECO_VIEWS)/seg_top.def
	cp -p $(PROJECT_ROOT)/constraints/seg_top.sdc $(PROJECT_ROOT)/constraints/seg_top_shift.sdc $(ECO_VIEWS)/
	ls -l $(ECO_VIEWS)

# Layout picture of the ECO's routed top
image-route-seg_top_eco:
	QT_QPA_PLATFORM=offscreen \
	IMAGE_DEF=$(ECO_RESULTS)/6_final.def \
	IMAGE_FILE=$(ECO_WORK)/seg_top_eco_routed.png \
	IMAGE_LEFS="$(call orfs_value,seg_top,TECH_LEF) $(call orfs_value,seg_top,SC_LEF) $(call orfs_value,seg_top,ADDITIONAL_LEFS)" \
	$(IMAGE_EXE) -no_init -no_splash -exit $(PROJECT_ROOT)/flow/seg_top/route_image.tcl
	convert $(ECO_WORK)/seg_top_eco_routed.png -colors 32 PNG8:$(ECO_WORK)/seg_top_eco_routed_small.png
