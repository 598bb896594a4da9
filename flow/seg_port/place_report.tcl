# seg_port placed timing and cell mix

set report $::env(REPORTS_DIR)/3_place_paths.rpt
estimate_parasitics -placement

# Setup at the slow corner, hold at both
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach group {core_clk rx_clk tx_clk tx_clk_fwd} {
  report_checks -path_delay max -corner slow -to [get_clocks $group] -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Count cells by threshold and sum their area
set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [format "cells %d (LVT %d, RVT %d, SLVT %d = %.1f %%), cell area %.1f um2, core %.1f um2, utilization %.1f %%" \
  $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $cells}] $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
puts "place_report.tcl: $summary"
set channel [open $report a]
puts $channel $summary
close $channel
