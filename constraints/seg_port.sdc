# seg_port functional mode

set line_period 1221.4

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Line clocks
create_clock -name rx_clk -period $line_period [get_ports rx_clk]
create_clock -name tx_clk -period $line_period [get_ports tx_clk]
create_generated_clock -name tx_clk_fwd -source [get_ports tx_clk] \
  -divide_by 1 -invert [get_ports tx_clk_fwd]
set_clock_uncertainty -setup 35 [get_clocks {rx_clk tx_clk tx_clk_fwd}]
set_clock_uncertainty -hold 10 [get_clocks {rx_clk tx_clk tx_clk_fwd}]

# Scan held off
# scan_mode is static in both modes and only overrides the reset
# synchronisers, so it is held at 0 in the flow too. Left free, it gave the
# flow false paths through every synchronised reset into the line domains.
set_case_analysis 0 [get_ports scan_mode]

# Sign-off's functional mode holds scan_en at 0, so that the scan
# multiplexers sit on their data inputs. The flow leaves it free so that
# the shift paths get hold repair, and drops its setup paths: scan_en
# changes only between shift and capture, several shift cycles apart.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# RX line inputs, against the RX clock at its pin
# The top's window is 260 ps either side of the edge, and 15 ps of top
# wire is added to the late side.
set rx_inputs [get_ports {rx_data[*] rx_valid rx_parity[*]}]
set_input_delay -clock rx_clk -max 976.4 $rx_inputs
set_input_delay -clock rx_clk -min 260 $rx_inputs

# In shift mode the same inputs count from the RX tree's mean arrival with
# no hold time outside, which the capture flops meet only through delay
# matched to their tree. The flow sees functional mode alone, so it is
# given that earlier edge to pad the capture paths for both modes.
source /opt/signoff/sdc.tcl
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}[at_mean_arrival rx_clk] -min 0 -add_delay $rx_inputs
}

# TX line outputs, against the falling edge of the forwarded clock
# The top keeps 10 ps of its 100 ps window for its own wires.
set tx_outputs [get_ports {tx_data[*] tx_valid tx_parity[*]}]
set_output_delay -clock tx_clk_fwd -clock_fall -max -90 $tx_outputs
set_output_delay -clock tx_clk_fwd -clock_fall -min 90 $tx_outputs

# The data leave on the edge that the forwarded clock falls on, so setup
# and hold are both checked against that same edge.
set_multicycle_path -setup 0 -from [get_clocks tx_clk] -to $tx_outputs
set_multicycle_path -hold -1 -from [get_clocks tx_clk] -to $tx_outputs

# Core interfaces, against the mean core clock arrival
set outside [at_mean_arrival core_clk]

set core_inputs [get_ports {buf_rd_data[*] fab_egress_data[*] fab_ingress_credit fab_fabric_ready
  reg_req reg_write reg_addr[*] reg_wdata[*] tod[*] tod_epoch tod_step}]
set_input_delay {*}$outside -max 550 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

# The histogram SRAM's read data come straight from the macro, whose
# derated clock-to-output leaves 450 ps outside.
set_input_delay {*}$outside -max 450 [get_ports {hist_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hist_rdata[*]}]

set core_outputs [get_ports {buf_wr_en buf_wr_addr[*] buf_wr_data[*] buf_rd_en buf_rd_addr[*]
  fab_ingress_data[*] fab_egress_credit fab_port_ready reg_ack reg_rdata[*]
  hist_ce hist_we hist_addr[*] hist_wdata[*]}]
set_output_delay {*}$outside -max 550 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan ports
# Each chain stays in its own domain, so its ends are timed to that clock's
# mean arrival.
set rx_outside [at_mean_arrival rx_clk]
set tx_outside [at_mean_arrival tx_clk]
set_input_delay {*}$outside -max 550 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$rx_outside -max 550 [get_ports {scan_in[1]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$rx_outside -max 550 [get_ports {scan_out[1]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[1]}]
set_input_delay {*}$tx_outside -max 550 [get_ports {scan_in[2]}]
set_input_delay {*}$tx_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$tx_outside -max 550 [get_ports {scan_out[2]}]
set_output_delay {*}$tx_outside -min 0 [get_ports {scan_out[2]}]

# The scan enable and the scan mode come from the core side. Their paths
# into the line domains fall under the crossing bounds below.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max 550 $scan_controls
set_input_delay {*}$outside -min 0 $scan_controls

# Resets
# Each reset is asserted asynchronously and released through a two-flop
# synchroniser in its own domain, so the input is bounded, not timed to a clock.
set reset_inputs [get_ports {core_rst_n rx_rst_n tx_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between the core and the RX clock
# The Gray write pointer and the RX reset copy go through two-flop
# synchronisers, and the FIFO words are read only once the synchronised
# pointer shows them written, so one cycle of the faster clock bounds them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# The Gray read pointer and the core reset copy go back through two-flop
# synchronisers in the RX domain.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Crossings between the core and the TX clock
# The Gray write pointer and the core reset copy reach the TX domain through
# two-flop synchronisers, and the FIFO words are read once that pointer
# shows them written.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# The Gray read pointer and the TX reset copy come back through two-flop
# synchronisers in the core domain.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
