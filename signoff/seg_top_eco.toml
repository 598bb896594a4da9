include = ["signoff/seg_top.limits.toml", "signoff/seg_top_feeds.toml"]
name = "seg_top_eco"
design = "designs/seg_top_eco.json"

# Release 1.2, the functional ECO on release 1.1's routed top
# The patched RTL and bench are the copy that make eco-source writes, the
# netlist of record is the patched RTL's synthesis, and the layout is the
# ECO round's result.
[vars]
partition_views = "build/seg_port/abstract"
top_results = "build/seg_top/results/asap7/seg_top"
eco_source = "build/seg_top_eco/src"

[files]
synth = "build/seg_top_eco/synth/seg_top.v"
def = "$top_results/ahb_error/6_final.def"
gds = "$top_results/ahb_error/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/seg_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_top_shift.sdc"]

# Shift mode gives every port a fifth of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Hardened partition, placed eight times
[[macro]]
name = "seg_port"
lef = "$partition_views/seg_port.lef"
gds = "$partition_views/seg_port.gds"
lib = { slow = "$partition_views/seg_port_slow.lib", typical = "$partition_views/seg_port_typ.lib", fast = "$partition_views/seg_port_fast.lib" }

# SRAMs, simulated by models that replace on a write as the RTL expects
[[macro]]
name = "fakeram_256x128"
model = ["$eco_source/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$eco_source/tb/models/fakeram7_256x32.sv"]

# Asynchronous inputs
# Each partition synchronises its own resets, which its own sign-off
# verifies, so at the top the raw resets end at the partitions' pins.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx*_rst_n", "tx*_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.rx_rst_n", "u_port*.tx_rst_n"]
modes = ["func"]
reason = "each partition releases its core, RX and TX resets through reset synchronisers of its own, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in functional mode, so a scan input reaches no register's data inside a partition; shift mode times each chain against its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the top's core registers take the core reset at once and are released through the top's own reset synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx*_rst_n", "tx*_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronised reset inactive while the chains shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after the floorplan and stitched onto the partitions' core chains after global placement"

# AHB-Lite inputs that the register map does not use
# The interface document's AHB-Lite section states each of them.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]",
  "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
  "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
  "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]",
  "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "a 4 KB map, decoded from ahb_haddr[11:0]; NONSEQ and SEQ start a transfer alike, so ahb_htrans[1] alone tells a transfer; bursts are taken beat by beat"

# Release 1.1's routed top is the start, and the ECO keeps its pins, their
# order, the outline, every placed cell and the clock tree
[frozen]
start = "$top_results/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The two new registers are new sinks of the core clock's tree. The patch
# sweeps the old logic of the changed enables, request bits, ready and
# waiting registers, and the tie cell of ahb_hresp. Cells that the ECO adds
# (named eco12_) move no start cell, so placement lists only those removed.
except = ["u_ahb_slave.error_phase$_SDFF_PP0_", "u_ahb_slave.hresp$_DFF_P_",
  "_27877_", "_27954_", "_27955_", "_28057_", "_28058_", "_32627_", "_32628_", "_32629_", "_32630_",
  "_32631_", "_32632_", "_32633_", "_32634_", "_32635_", "_32646_", "_32700_", "_32724_",
  "clkgate_enable43701", "rebuffer23313", "rebuffer38942", "rebuffer62571", "rebuffer65740"]
reason = "the AHB-Lite ERROR response of release 1.2: two new registers, which join the core clock's leaf nets and the scan chain behind u_ahb_slave.hreadyout, and the 22 cells of release 1.1's logic that the patch leaves without a load"

# The ECO's own goals, set from its first trial (seg_top-eco12-01t: 36
# cells added, 22 removed, 0 resized or moved, 184 nets rerouted)
# The headroom on cells added and nets rerouted covers hold and slew
# buffers that the routed repair may add on a rebuilt start. The removed
# cells follow from the patch alone.
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_removed"
max = 22

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250

# Mutants of the changed slave logic, each planted in the patched copy,
# which the ECO's bench must catch
[[fault]]
patch = "tests/cases/eco_faults/error_one_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/refuse_address_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/refuse_low_size_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/refuse_offset_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/refuse_size_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/refused_local_finish.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/refused_port_waits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/refused_request_issued.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/reset_ends_error_okay.patch"
fails = "bench"
