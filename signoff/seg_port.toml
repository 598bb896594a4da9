include = "signoff/seg_port.limits.toml"
design = "designs/seg_port.json"

# The routed database after its ECO round; -D variant=base judges the
# flow's own result, whose parasitics the ECO round reads
[vars]
variant = "eco"

[files]
synth = "build/seg_port/results/asap7/seg_port/base/1_2_yosys.v"
def = "build/seg_port/results/asap7/seg_port/$variant/6_final.def"
gds = "build/seg_port/results/asap7/seg_port/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/seg_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_port_shift.sdc"]

# Partition port budgets
# Each core-clock port is launched or caught by a register of the top
# within one cycle, and the top keeps 0.55 ns of it for its wires.
[[timing.port]]
name = ["buf_wr_*", "buf_rd_en", "buf_rd_addr*", "fab_ingress_data*", "fab_egress_credit",
        "fab_port_ready", "reg_ack", "reg_rdata*", "hist_ce", "hist_we", "hist_addr*", "hist_wdata*"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["buf_rd_data*", "fab_egress_data*", "fab_ingress_credit", "fab_fabric_ready",
        "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "tod*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "hist_rdata*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_parity*"]
modes = ["func"]
input_ns = [0.26, 0.9764]
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_valid", "tx_parity*"]
modes = ["func"]
output_ns = [0.09, -0.09]
against = "pin"

# Scan chain ends, timed to their own domain's clock in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.55]

# Shift mode gives every port a fifth of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "each domain's reset is asserted at once and released through its own reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_rx_fifo.wr_gray", "u_ingress.u_rx_fifo.rd_gray",
        "u_egress.u_tx_fifo.wr_gray", "u_egress.u_tx_fifo.rd_gray",
        "u_ingress.u_rx_capture.lost_entry_toggle", "u_ingress.u_rx_capture.lost_second_toggle"]
reason = "Gray-coded FIFO pointers and the RX overflow toggles, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_rx_fifo.g_entry[*].value"]
reason = "RX FIFO words, read in the core only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_egress.u_tx_fifo.g_entry[*].value"]
reason = "TX FIFO words, read on the TX side only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronised reset inactive while the chains shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# SRAMs of the top, which the bench runs around the partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
