include = ["signoff/seg_top.limits.toml", "signoff/seg_top_feeds.toml"]
design = "design.json"

# Where the partition build leaves its views, and the routed database
# after its ECO round; -D variant=base judges the flow's own result, whose
# parasitics the ECO round reads
[vars]
partition_views = "build/seg_port/abstract"
variant = "eco"

[files]
synth = "build/seg_top/results/asap7/seg_top/base/1_2_yosys.v"
def = "build/seg_top/results/asap7/seg_top/$variant/6_final.def"
gds = "build/seg_top/results/asap7/seg_top/$variant/6_final.gds"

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
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx*_rst_n", "tx*_rst_n"]
modes = ["func"]
reason = "each domain's reset is asserted at once and released through its own reset synchroniser"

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
