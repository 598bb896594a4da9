# seg_port clock and line timing report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set report $::env(REPORTS_DIR)/${stage}_clocks.rpt

# Take the wires from the stage at hand
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Tree latency and skew at each corner
set channel [open $report w]
close $channel
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $report
  report_clock_skew -setup -corner $corner -digits 1 >> $report
  report_clock_skew -hold -corner $corner -digits 1 >> $report
}

# Slack by clock at each corner
foreach corner {slow fast} {
  foreach group {core_clk rx_clk tx_clk tx_clk_fwd} {
    report_checks -path_delay max -corner $corner -to [get_clocks $group] \
      -format end -group_path_count 3 >> $report
    report_checks -path_delay min -corner $corner -to [get_clocks $group] \
      -format end -group_path_count 3 >> $report
  }
}

# Data minus clock at a path's end, and its data arrival and slack, from
# its timing report
proc path_figures {args} {
  set file [file join $::env(REPORTS_DIR) line_path.json]
  report_checks {*}$args -format json > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp {"data_arrival_time": ([-0-9.e]+)} $text -> data
  regexp {"slack": ([-0-9.e]+)} $text -> slack
  set head [string range $text 0 [string first {"data_arrival_time"} $text]]
  set clock [lindex [regexp -all -inline {"arrival": ([-0-9.e]+)} $head] end]
  list [expr {($data - $clock) * 1e12}] [expr {$data * 1e12}] [expr {$slack * 1e12}]
}

proc span {values} {
  set values [lsort -real $values]
  list [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]
}

# RX capture: data minus clock at each capture flop. TX output: the spread
# of data arrival at the pins and the slack against the forwarded clock's
# window. Late and early, at each corner.
set rx_bits [get_ports {rx_data[*] rx_valid rx_parity[*]}]
set tx_bits [get_ports {tx_data[*] tx_valid tx_parity[*]}]
set channel [open $report a]
foreach corner {slow fast} {
  foreach delay {max min} {
    set rx {}
    foreach port $rx_bits {
      lappend rx [lindex [path_figures -path_delay $delay -corner $corner -from $port] 0]
    }
    set tx_arrival {}
    set tx_slack {}
    foreach port $tx_bits {
      lassign [path_figures -path_delay $delay -corner $corner -to $port] -> arrival slack
      lappend tx_arrival $arrival
      lappend tx_slack $slack
    }
    lassign [span $rx] rx_low rx_high rx_spread
    lassign [span $tx_arrival] tx_low tx_high tx_spread
    set line [format "%s %s: RX data minus clock %.1f to %.1f ps (spread %.1f ps, %d bits); TX data at pins %.1f to %.1f ps (spread %.1f ps, %d bits), worst window slack %.1f ps" \
      $corner $delay $rx_low $rx_high $rx_spread [llength $rx] $tx_low $tx_high $tx_spread \
      [llength $tx_arrival] [lindex [lsort -real $tx_slack] 0]]
    puts $channel $line
    puts "clock_report.tcl: $line"
  }
}
close $channel

# Forwarded clock window, worst data bit each side
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -to $tx_bits \
      -format full_clock_expanded -digits 1 >> $report
  }
}
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report

# Insertion delay and global skew over each clock's registers
# Derates are taken off, so that the late figures are the slow corner's
# and the early ones the fast corner's, each nominal.
unset_timing_derate
set channel [open $report a]
foreach clock {core_clk rx_clk tx_clk} {
  set slow {}
  set fast {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  lassign [span $slow] slow_low slow_high slow_skew
  lassign [span $fast] fast_low fast_high fast_skew
  set line [format "%s: %d registers, slow %.1f to %.1f ps (skew %.1f), fast %.1f to %.1f ps (skew %.1f)" \
    $clock [llength $slow] $slow_low $slow_high $slow_skew $fast_low $fast_high $fast_skew]
  puts $channel $line
  puts "clock_report.tcl: $line"
}
close $channel
puts "clock_report.tcl: wrote $report"
