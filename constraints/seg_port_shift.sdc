# seg_port scan shift mode

set shift_period 10000

# Clocks
# Every clock pin is driven at the shift rate. The domains stay apart,
# since each chain keeps to its own clock.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name rx_clk -period $shift_period [get_ports rx_clk]
create_clock -name tx_clk -period $shift_period [get_ports tx_clk]
create_generated_clock -name tx_clk_fwd -source [get_ports tx_clk] \
  -divide_by 1 -invert [get_ports tx_clk_fwd]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift selected
# Scan enable puts every scan flop on its scan input and opens every clock
# gate, and scan mode holds every synchronised reset inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from each clock's mean arrival at the registers, as
# the partition's registers see a port driven from the top's own tree
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rx_outside [at_mean_arrival rx_clk]
set tx_outside [at_mean_arrival tx_clk]

# Scan chain ends
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$rx_outside -max 2000 [get_ports {scan_in[1]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$rx_outside -max 2000 [get_ports {scan_out[1]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[1]}]
set_input_delay {*}$tx_outside -max 2000 [get_ports {scan_in[2]}]
set_input_delay {*}$tx_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$tx_outside -max 2000 [get_ports {scan_out[2]}]
set_output_delay {*}$tx_outside -min 0 [get_ports {scan_out[2]}]

# Functional ports
# Their values are not captured while shifting, but the tester holds them
# steady around each edge of their own clock.
set rx_inputs [get_ports {rx_data[*] rx_valid rx_parity[*]}]
set_input_delay {*}$rx_outside -max 2000 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs

set tx_outputs [get_ports {tx_data[*] tx_valid tx_parity[*]}]
set_output_delay {*}$tx_outside -max 2000 $tx_outputs
set_output_delay {*}$tx_outside -min 0 $tx_outputs

set core_inputs [get_ports {buf_rd_data[*] fab_egress_data[*] fab_ingress_credit fab_fabric_ready
  reg_req reg_write reg_addr[*] reg_wdata[*] tod[*] tod_epoch tod_step hist_rdata[*]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set core_outputs [get_ports {buf_wr_en buf_wr_addr[*] buf_wr_data[*] buf_rd_en buf_rd_addr[*]
  fab_ingress_data[*] fab_egress_credit fab_port_ready reg_ack reg_rdata[*]
  hist_ce hist_we hist_addr[*] hist_wdata[*]}]
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Resets
# Each reset is released through a synchroniser, as in functional mode,
# so its input is bounded, not timed to a clock.
set reset_inputs [get_ports {core_rst_n rx_rst_n tx_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# A synchronised reset has no hold check
set_false_path -hold -from $reset_inputs

# Crossings
# The tester drives the three clocks from separate pins, so the paths
# between domains keep the bounds of functional mode.

# RX write pointer and RX reset copy into the core, through synchronisers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# RX words are read only behind the synchronised write pointer
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Core read pointer and core reset copy into the RX domain, through synchronisers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Both pass two-flop synchronisers, so they have no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# TX write pointer and core reset copy into the TX domain, through synchronisers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# TX words are read only behind the synchronised write pointer
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# TX read pointer and TX reset copy back into the core, through synchronisers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Both pass two-flop synchronisers, so they have no hold check
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
