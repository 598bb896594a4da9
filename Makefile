# Colemanite-SEG build

# Date unchanged sources from their commits, so that a kept build folder
# is redone only where its inputs changed
ifeq ($(MAKELEVEL),0)
$(shell python3 scripts/restore_dates.py)
endif

LEVELS := seg_port seg_top

# Partition
seg_port_TOP := seg_port
seg_port_RTL := rtl/common/*.sv rtl/port/*.sv
seg_port_CLOCKS := core_clk rx_clk tx_clk
seg_port_RESETS := core_rst_n rx_rst_n tx_rst_n

# Top level
seg_top_TOP := seg_top
seg_top_RTL := rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv
seg_top_CLOCKS := core_clk $(foreach n,0 1 2 3 4 5 6 7,rx$(n)_clk tx$(n)_clk)
seg_top_RESETS := core_rst_n $(foreach n,0 1 2 3 4 5 6 7,rx$(n)_rst_n tx$(n)_rst_n)
seg_top_BLACKBOXES := seg_port
seg_top_VIEW_LIBS = $(call orfs_value,seg_top,SEG_PORT_VIEWS)/seg_port_$$corner.lib $(call orfs_value,seg_top,SRAM_LIBS)

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, the x1p and xp cells crowd the routing, and the
# clock gates in the RTL are ICGx1 alone.
BARRED_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# The top's layout may also use the kit's hold buffers (HB1xp67 to
# HB4xp67), whose delay per area is about 1.7 times that of BUFx2, so its
# hold padding takes fewer cells and less area. Every other xp cell stays
# barred there, and synthesis keeps the list above.
seg_top_LAYOUT_BARRED_CELLS := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Testbench
BENCH_TOP ?= seg_tb
BENCH_FILES ?= $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv tb/models/*.sv tb/*.sv)

.PHONY: all test
all: $(foreach level,$(LEVELS),place-$(level))

include tools/tools.mk

# Early sign-off of a placed level
.PHONY: $(foreach level,$(LEVELS),early-$(level))
$(foreach level,$(LEVELS),early-$(level)): early-%:
	signoff run signoff/$*.toml --early build/$*/3_place.def --out build/signoff-early/$*

# Both levels to GDS, the sign-off command on each and the project's checks
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# Hand-off views in build/handoff: the partition's, and the top's from its
# final database with sign-off's extraction
.PHONY: handoff
handoff:
	python3 scripts/handoff.py

# Test suite run by continuous integration
test:
	bash scripts/run_tests.sh
