# seg_top scan shift mode

set ports {0 1 2 3 4 5 6 7}
set shift_period 10000

# Clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
foreach n $ports {
  create_clock -name rx${n}_clk -period $shift_period [get_ports rx${n}_clk]
  create_clock -name tx${n}_clk -period $shift_period [get_ports tx${n}_clk]
  create_generated_clock -name tx${n}_clk_fwd -source [get_ports tx${n}_clk] \
    -divide_by 1 -invert [get_ports tx${n}_clk_fwd]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift selected
# Shift mode selects the scan inputs of every flop and holds every
# synchronised reset inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port, a fifth of the shift period outside
source /opt/signoff/sdc.tcl
proc shift_budget {clock inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 2000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 2000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Line ports of each port
# In shift mode the RX buses are held only from their clock's edge at the
# pin, as for every other input, since a tester or the chip's test logic
# keeps no forwarded-clock window in this mode.
foreach n $ports {
  shift_budget rx${n}_clk [get_ports "rx${n}_data* rx${n}_valid rx${n}_parity*"] {}
  shift_budget tx${n}_clk {} [get_ports "tx${n}_data* tx${n}_valid tx${n}_parity*"]
}

# Scan chain ends
# Chain 3N runs through the core domain of port N, 3N+1 through its RX
# domain and 3N+2 through its TX domain.
foreach n $ports {
  shift_budget core_clk [get_ports "scan_in\[[expr {3 * $n}]\]"] [get_ports "scan_out\[[expr {3 * $n}]\]"]
  shift_budget rx${n}_clk [get_ports "scan_in\[[expr {3 * $n + 1}]\]"] [get_ports "scan_out\[[expr {3 * $n + 1}]\]"]
  shift_budget tx${n}_clk [get_ports "scan_in\[[expr {3 * $n + 2}]\]"] [get_ports "scan_out\[[expr {3 * $n + 2}]\]"]
}

# Fabric, synchronisation unit and AHB-Lite
shift_budget core_clk \
  [get_ports "fab*_ingress_credit fab*_egress_data* fab*_fabric_ready sync_tod_load sync_tod_value* sync_tod_epoch sync_incr_load sync_incr_value* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready"] \
  [get_ports "fab*_ingress_data* fab*_egress_credit fab*_port_ready sync_tod\[*\] ahb_hreadyout ahb_hresp ahb_hrdata*"]

# Resets
# Every reset is asserted asynchronously and released through a synchroniser
# in its own domain, so its input is bounded instead of timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports "core_rst_n rx*_rst_n tx*_rst_n"]
set_false_path -hold -from [get_ports "core_rst_n rx*_rst_n tx*_rst_n"]
