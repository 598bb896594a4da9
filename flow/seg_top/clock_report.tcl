# seg_top clock report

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

source [file join [file dirname [info script]] clock_procs.tcl]

proc span {values} {
  set values [lsort -real $values]
  list [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]
}

# Arrival of the core clock at the partitions' registers, through their
# Liberty's insertion delay, at the top's registers and at the SRAMs' clock
# pins. Derates are taken off, so that the late figures are the slow
# corner's and the early ones the fast corner's, each nominal.
unset_timing_derate
set channel [open $report w]
foreach corner {slow fast} {
  set kind [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set groups [dict create partition {} register {} sram {}]
  set library [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) */seg_port_$corner.lib]
  set edge [expr {$corner eq "slow" ? "max" : "min"}]
  foreach pin [get_pins u_port*/core_clk] {
    set arrival [get_property $pin $kind]
    set insertion [liberty_insertion $library [get_property $pin slew_${edge}_rise]]
    dict lappend groups partition [expr {$arrival + $insertion}]
    puts $channel [format "%s %s %.1f ps at the pin, %.1f ps inside" $corner [get_full_name $pin] $arrival $insertion]
  }
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "seg_port"} {
      continue
    } elseif {[string match ICG* $master]} {
      continue
    } elseif {[string match fakeram* $master]} {
      dict lappend groups sram [get_property $pin $kind]
    } else {
      dict lappend groups register [get_property $pin $kind]
    }
  }
  dict set groups hierarchy [concat {*}[dict values $groups]]
  dict for {group values} $groups {
    if {[llength $values] == 0} {
      continue
    }
    lassign [span $values] low high spread
    set line [format "%s %s: %d pins, %.1f to %.1f ps (spread %.1f)" \
      $corner $group [llength $values] $low $high $spread]
    puts $channel $line
    puts "clock_report: $line"
  }
}
close $channel

# Slack by corner, with the derates as the constraints give them
read_sdc $::env(RESULTS_DIR)/$stage.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1 >> $report
}
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
puts "clock_report: wrote $report"
