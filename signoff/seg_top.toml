include = "signoff/seg_top.limits.toml"
design = "design.json"

# Where the partition build leaves its abstract
[vars]
partition_views = "build/seg_port/abstract"

[files]
synth = "build/seg_top/results/asap7/seg_top/base/1_2_yosys.v"
def = "build/seg_top/results/asap7/seg_top/base/6_final.def"
gds = "build/seg_top/results/asap7/seg_top/base/6_final.gds"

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
gds = "build/seg_port/results/asap7/seg_port/base/6_final.gds"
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

# Supply feed points
# The chip feeds the block on its M7 straps: every fourth strap of each net,
# 43.2 um apart along it, VSS half a feed pitch east of VDD.
[power]
sources.VDD = [
  ["M7", 9.18, 21.6], ["M7", 9.18, 64.8], ["M7", 9.18, 108.0], ["M7", 9.18, 151.2], ["M7", 9.18, 194.4],
  ["M7", 9.18, 237.6], ["M7", 9.18, 280.8], ["M7", 9.18, 324.0], ["M7", 9.18, 367.2], ["M7", 9.18, 410.4],
  ["M7", 9.18, 453.6], ["M7", 9.18, 496.8], ["M7", 9.18, 540.0], ["M7", 52.38, 21.6], ["M7", 52.38, 64.8],
  ["M7", 52.38, 108.0], ["M7", 52.38, 151.2], ["M7", 52.38, 194.4], ["M7", 52.38, 237.6], ["M7", 52.38, 280.8],
  ["M7", 52.38, 324.0], ["M7", 52.38, 367.2], ["M7", 52.38, 410.4], ["M7", 52.38, 453.6], ["M7", 52.38, 496.8],
  ["M7", 52.38, 540.0], ["M7", 95.58, 21.6], ["M7", 95.58, 64.8], ["M7", 95.58, 108.0], ["M7", 95.58, 151.2],
  ["M7", 95.58, 194.4], ["M7", 95.58, 237.6], ["M7", 95.58, 280.8], ["M7", 95.58, 324.0], ["M7", 95.58, 367.2],
  ["M7", 95.58, 410.4], ["M7", 95.58, 453.6], ["M7", 95.58, 496.8], ["M7", 95.58, 540.0], ["M7", 138.78, 21.6],
  ["M7", 138.78, 64.8], ["M7", 138.78, 108.0], ["M7", 138.78, 151.2], ["M7", 138.78, 194.4], ["M7", 138.78, 237.6],
  ["M7", 138.78, 280.8], ["M7", 138.78, 324.0], ["M7", 138.78, 367.2], ["M7", 138.78, 410.4], ["M7", 138.78, 453.6],
  ["M7", 138.78, 496.8], ["M7", 138.78, 540.0], ["M7", 181.98, 21.6], ["M7", 181.98, 64.8], ["M7", 181.98, 108.0],
  ["M7", 181.98, 151.2], ["M7", 181.98, 194.4], ["M7", 181.98, 237.6], ["M7", 181.98, 280.8], ["M7", 181.98, 324.0],
  ["M7", 181.98, 367.2], ["M7", 181.98, 410.4], ["M7", 181.98, 453.6], ["M7", 181.98, 496.8], ["M7", 181.98, 540.0],
  ["M7", 225.18, 21.6], ["M7", 225.18, 64.8], ["M7", 225.18, 108.0], ["M7", 225.18, 151.2], ["M7", 225.18, 194.4],
  ["M7", 225.18, 237.6], ["M7", 268.38, 21.6], ["M7", 268.38, 64.8], ["M7", 268.38, 108.0], ["M7", 268.38, 151.2],
  ["M7", 268.38, 194.4], ["M7", 268.38, 237.6], ["M7", 311.58, 21.6], ["M7", 311.58, 64.8], ["M7", 311.58, 108.0],
  ["M7", 311.58, 151.2], ["M7", 311.58, 194.4], ["M7", 311.58, 237.6], ["M7", 354.78, 21.6], ["M7", 354.78, 64.8],
  ["M7", 354.78, 108.0], ["M7", 354.78, 151.2], ["M7", 354.78, 194.4], ["M7", 354.78, 237.6], ["M7", 397.98, 21.6],
  ["M7", 397.98, 64.8], ["M7", 397.98, 108.0], ["M7", 397.98, 151.2], ["M7", 397.98, 194.4], ["M7", 397.98, 237.6],]
sources.VSS = [
  ["M7", 25.38, 21.6], ["M7", 25.38, 64.8], ["M7", 25.38, 108.0], ["M7", 25.38, 151.2], ["M7", 25.38, 194.4],
  ["M7", 25.38, 237.6], ["M7", 25.38, 280.8], ["M7", 25.38, 324.0], ["M7", 25.38, 367.2], ["M7", 25.38, 410.4],
  ["M7", 25.38, 453.6], ["M7", 25.38, 496.8], ["M7", 25.38, 540.0], ["M7", 68.58, 21.6], ["M7", 68.58, 64.8],
  ["M7", 68.58, 108.0], ["M7", 68.58, 151.2], ["M7", 68.58, 194.4], ["M7", 68.58, 237.6], ["M7", 68.58, 280.8],
  ["M7", 68.58, 324.0], ["M7", 68.58, 367.2], ["M7", 68.58, 410.4], ["M7", 68.58, 453.6], ["M7", 68.58, 496.8],
  ["M7", 68.58, 540.0], ["M7", 111.78, 21.6], ["M7", 111.78, 64.8], ["M7", 111.78, 108.0], ["M7", 111.78, 151.2],
  ["M7", 111.78, 194.4], ["M7", 111.78, 237.6], ["M7", 111.78, 280.8], ["M7", 111.78, 324.0], ["M7", 111.78, 367.2],
  ["M7", 111.78, 410.4], ["M7", 111.78, 453.6], ["M7", 111.78, 496.8], ["M7", 111.78, 540.0], ["M7", 154.98, 21.6],
  ["M7", 154.98, 64.8], ["M7", 154.98, 108.0], ["M7", 154.98, 151.2], ["M7", 154.98, 194.4], ["M7", 154.98, 237.6],
  ["M7", 154.98, 280.8], ["M7", 154.98, 324.0], ["M7", 154.98, 367.2], ["M7", 154.98, 410.4], ["M7", 154.98, 453.6],
  ["M7", 154.98, 496.8], ["M7", 154.98, 540.0], ["M7", 198.18, 21.6], ["M7", 198.18, 64.8], ["M7", 198.18, 108.0],
  ["M7", 198.18, 151.2], ["M7", 198.18, 194.4], ["M7", 198.18, 237.6], ["M7", 198.18, 280.8], ["M7", 198.18, 324.0],
  ["M7", 198.18, 367.2], ["M7", 198.18, 410.4], ["M7", 198.18, 453.6], ["M7", 198.18, 496.8], ["M7", 198.18, 540.0],
  ["M7", 241.38, 21.6], ["M7", 241.38, 64.8], ["M7", 241.38, 108.0], ["M7", 241.38, 151.2], ["M7", 241.38, 194.4],
  ["M7", 241.38, 237.6], ["M7", 284.58, 21.6], ["M7", 284.58, 64.8], ["M7", 284.58, 108.0], ["M7", 284.58, 151.2],
  ["M7", 284.58, 194.4], ["M7", 284.58, 237.6], ["M7", 327.78, 21.6], ["M7", 327.78, 64.8], ["M7", 327.78, 108.0],
  ["M7", 327.78, 151.2], ["M7", 327.78, 194.4], ["M7", 327.78, 237.6], ["M7", 370.98, 21.6], ["M7", 370.98, 64.8],
  ["M7", 370.98, 108.0], ["M7", 370.98, 151.2], ["M7", 370.98, 194.4], ["M7", 370.98, 237.6],]
