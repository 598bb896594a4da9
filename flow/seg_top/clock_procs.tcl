# seg_top clock arrival procedures

# Insertion delay of a partition from its Liberty: the mean of the shortest
# and longest clock tree paths, rising, at the given slew
proc liberty_insertion {path slew} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  set block [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
  set total 0.0
  foreach kind {min max} {
    set arc [string first "timing_type : ${kind}_clock_tree_path;" $block]
    if {$arc < 0} {
      error "cts_repair: no $kind clock tree path on core_clk in $path"
    }
    regexp {cell_rise\((\w+)\)[^"]*"([^"]*)"} [string range $block $arc end] -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]*)"} [string range $text $table [expr {$table + 400}]] -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    set low [lindex $slews $i]
    set high [lindex $slews [expr {$i + 1}]]
    set share [expr {($slew - $low) / ($high - $low)}]
    set total [expr {$total + [lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
  }
  return [expr {$total / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean arrival at the top's registers and SRAMs, and at the partitions'
# registers through their Liberty, at one corner without derates
proc tree_arrivals {corner} {
  set kind [expr {$corner eq "slow" ? "max" : "min"}]
  set library [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) */seg_port_$corner.lib]
  set top {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne "seg_port" && ![string match ICG* $master]} {
      lappend top [get_property $pin arrival_${kind}_rise]
    }
  }
  set partitions {}
  foreach pin [get_pins u_port*/core_clk] {
    set slew [get_property $pin slew_${kind}_rise]
    lappend partitions [expr {[get_property $pin arrival_${kind}_rise] + [liberty_insertion $library $slew]}]
  }
  return [list [mean $top] [mean $partitions]]
}

