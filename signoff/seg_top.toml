include = ["signoff/seg_top.limits.toml", "signoff/seg_top_feeds.toml"]
design = "design.json"

# Where the partition build leaves its views, and the routed database
# after its ECO round; -D variant=base judges the flow's own result, whose
# parasitics the ECO round reads, and -D top_results a trial layout
[vars]
partition_views = "build/seg_port/abstract"
top_results = "build/seg_top/results/asap7/seg_top"
variant = "eco"

[files]
synth = "$top_results/base/1_2_yosys.v"
def = "$top_results/$variant/6_final.def"
gds = "$top_results/$variant/6_final.gds"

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
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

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

# Mutants of the AHB-Lite slave's ERROR response, each planted in the RTL,
# which the top's bench must catch
[[fault]]
patch = "tests/cases/ahb_error_faults/error_one_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_error_faults/refuse_address_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_error_faults/refuse_low_size_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_error_faults/refuse_offset_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_error_faults/refuse_size_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_error_faults/refused_local_finish.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_error_faults/refused_port_waits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_error_faults/refused_request_issued.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_error_faults/reset_ends_error_okay.patch"
fails = "bench"
