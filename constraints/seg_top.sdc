# seg_top functional mode

set ports {0 1 2 3 4 5 6 7}
set line_period 1221.4

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Line clocks
foreach n $ports {
  create_clock -name rx${n}_clk -period $line_period [get_ports rx${n}_clk]
  create_clock -name tx${n}_clk -period $line_period [get_ports tx${n}_clk]
  create_generated_clock -name tx${n}_clk_fwd -source [get_ports tx${n}_clk] \
    -divide_by 1 -invert [get_ports tx${n}_clk_fwd]
  set_clock_uncertainty -setup 35 [get_clocks "rx${n}_clk tx${n}_clk tx${n}_clk_fwd"]
  set_clock_uncertainty -hold 10 [get_clocks "rx${n}_clk tx${n}_clk tx${n}_clk_fwd"]
}

# Scan held off
# Functional mode runs with every synchronised reset under its own
# synchroniser and, at sign-off, with the scan multiplexers on their data
# inputs. The flow leaves scan_en free so that the chains' shift paths get
# hold repair, and drops its setup paths: scan_en changes only between
# shift and capture, several shift cycles apart.
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# RX line inputs, against the forwarded clock at its pin
foreach n $ports {
  set rx_inputs [get_ports "rx${n}_data* rx${n}_valid rx${n}_parity*"]
  set_input_delay -clock rx${n}_clk -max 961.4 $rx_inputs
  set_input_delay -clock rx${n}_clk -min 260 $rx_inputs
}

# In shift mode the same inputs may change from the RX clock's edge at its
# pin on, with no hold time outside, while the partition's capture flops
# need the data one RX tree delay after that pin. The flow sees the
# functional mode alone, so it is given that earlier edge to pad the top's
# RX input paths for both modes. The edge stands 5 ps after the clock so
# that the flow's 10-ps hold margin asks 5 ps of these paths, because the
# functional setup leaves them no more and the ECO round on sign-off's
# parasitics pads any that still miss. Sign-off reads the shift mode's own
# constraints instead.
source /opt/signoff/sdc.tcl
if {![info exists ::env(SIGNOFF_MODE)]} {
  foreach n $ports {
    set rx_inputs [get_ports "rx${n}_data* rx${n}_valid rx${n}_parity*"]
    set_input_delay {*}[at_mean_arrival rx${n}_clk] -min 5 -add_delay $rx_inputs
  }
}

# TX line outputs, against the falling edge of the forwarded clock
foreach n $ports {
  set tx_outputs [get_ports "tx${n}_data* tx${n}_valid tx${n}_parity*"]
  set_output_delay -clock tx${n}_clk_fwd -clock_fall -max -100 $tx_outputs
  set_output_delay -clock tx${n}_clk_fwd -clock_fall -min 100 $tx_outputs

  # The data leave on the same edge that the forwarded clock falls on, so
  # setup and hold are both checked against that edge.
  set_multicycle_path -setup 0 -from [get_clocks tx${n}_clk] -to $tx_outputs
  set_multicycle_path -hold -1 -from [get_clocks tx${n}_clk] -to $tx_outputs
}

# Core interfaces, against the mean core clock arrival
set outside [at_mean_arrival core_clk]

set fabric_inputs [get_ports "fab*_ingress_credit fab*_egress_data* fab*_fabric_ready"]
set fabric_outputs [get_ports "fab*_ingress_data* fab*_egress_credit fab*_port_ready"]
set_input_delay {*}$outside -max 400 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 400 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

set sync_inputs [get_ports "sync_tod_load sync_tod_value* sync_tod_epoch sync_incr_load sync_incr_value*"]
set sync_outputs [get_ports "sync_tod\[*\]"]
set_input_delay {*}$outside -max 350 $sync_inputs
set_input_delay {*}$outside -min 0 $sync_inputs
set_output_delay {*}$outside -max 350 $sync_outputs
set_output_delay {*}$outside -min 0 $sync_outputs

set ahb_inputs [get_ports "ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready"]
set ahb_outputs [get_ports "ahb_hreadyout ahb_hresp ahb_hrdata*"]
set_input_delay {*}$outside -max 450 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 450 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Resets
# Every reset is asserted asynchronously and released through a synchroniser
# in its own domain, so its input is bounded instead of timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports "core_rst_n rx*_rst_n tx*_rst_n"]
set_false_path -hold -from [get_ports "core_rst_n rx*_rst_n tx*_rst_n"]

# Scan chain ends, each against its own domain's clock
# Chain 3N runs through the core domain of port N, 3N+1 through its RX
# domain and 3N+2 through its TX domain.
foreach n $ports {
  foreach {chain clock} [list [expr {3 * $n}] core_clk [expr {3 * $n + 1}] rx${n}_clk [expr {3 * $n + 2}] tx${n}_clk] {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 450 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 450 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# The chains carry data only in shift mode, which its own constraints time.
# The flow sees functional mode alone, so there it keeps their hold checks,
# which the partitions' scan inputs need padded for shift mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
} else {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
