# Flat timing of seg_top

set ports {0 1 2 3 4 5 6 7}
set started [clock seconds]

proc progress {text} {
  puts "HIER progress [expr {[clock seconds] - $::started}] s: $text"
  flush stdout
}

# Midway between the early and the late arrival of one edge
proc mid_arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Read one corner's libraries
foreach lib $::env(HIER_LIBS) {
  read_liberty $lib
}

# Link the top over the partition's netlist
read_verilog $::env(HIER_PORT_NETLIST)
read_verilog $::env(HIER_TOP_NETLIST)
link_design seg_top
progress "linked seg_top"

# Read the top's parasitics, then each partition's at its instance
read_spef $::env(HIER_TOP_SPEF)
foreach n $ports {
  read_spef -path u_port$n $::env(HIER_PORT_SPEF)
}
foreach extra [split [string trim [expr {[info exists ::env(HIER_EXTRA_SPEF)] ? $::env(HIER_EXTRA_SPEF) : ""}]]] {
  lassign [split $extra =] instance file
  puts "HIER extra_spef $instance $file"
  read_spef -path $instance $file
}
progress "read parasitics"

# Read the top's constraints as sign-off's functional mode does
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HIER_SDC)
set_propagated_clock [all_clocks]

# The top sees each partition through its Liberty and needs no crossing
# exceptions. Flat, the partitions' Gray pointers and reset copies would be
# timed as synchronous paths, so they get the bounds of the partition's own
# constraints.
foreach n $ports {
  foreach line [list rx${n}_clk tx${n}_clk] {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $line] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks $line] -to [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $line]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $line]
  }
}
progress "read constraints"

# Report slack over the whole hierarchy
foreach {check side} {setup max hold min} {
  with_output_to_variable text { report_worst_slack -$side -digits 2 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> worst
  with_output_to_variable text { report_tns -$side -digits 2 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> total
  puts "HIER slack $check $worst $total"
}
progress "timed the hierarchy"

# List the worst paths, and those that cross a partition boundary
proc worst_paths {kind check side count args} {
  set ranked {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack {*}$args] {
    lappend ranked [list [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    puts [format "HIER %s %s %.1f %s %s" $kind $check {*}$row]
  }
}

set boundary [get_pins u_port*/*]
foreach {check side} {setup max hold min} {
  worst_paths worst $check $side 5
  worst_paths path $check $side 10 -through $boundary
}
progress "listed the worst paths"

# Collect the core clock's arrival at every register and SRAM clock pin
set table [open $::env(HIER_OUT)/core_clk.tsv w]
set sinks [all_registers -clock_pins -clock core_clk -edge_triggered]
foreach macro [get_cells -hierarchical -filter "is_memory == 1"] {
  lappend sinks {*}[get_pins -of_objects $macro -filter "is_clock == 1"]
}
set seen {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set group top
  regexp {^(u_port[0-7])/} $name -> group
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    set group sram
  }
  set arrival [mid_arrival $pin rise]
  if {$arrival eq ""} {
    puts "HIER unclocked core_clk $name"
    continue
  }
  puts $table "$group\t$name\t[format %.2f $arrival]"
  dict lappend arrivals $group $arrival
}
close $table
dict for {group values} $arrivals {
  puts [format "HIER core %s %d %.1f %.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
progress "measured core_clk"

# Measure each line clock's tree
foreach n $ports {
  foreach line [list rx${n}_clk tx${n}_clk] {
    set values {}
    foreach pin [all_registers -clock_pins -clock $line -edge_triggered] {
      set arrival [mid_arrival $pin rise]
      if {$arrival ne ""} {
        lappend values $arrival
      }
    }
    if {[llength $values]} {
      puts [format "HIER line %s %d %.1f %.1f" $line [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    } else {
      puts "HIER line $line 0 - -"
    }
  }
}
progress "measured the line clocks"

# Data minus clock at each RX capture flop, both from the top pins
foreach n $ports {
  foreach port [get_ports "rx${n}_data* rx${n}_valid rx${n}_parity*"] {
    set input [get_full_name $port]
    set delays {}
    foreach side {min max} {
      foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
        set delay [expr {[get_property $end arrival] - [get_property $port arrival_$side]}]
        dict lappend delays [get_full_name [get_property $end endpoint_clock_pin]] $delay
      }
    }
    if {![dict size $delays]} {
      puts "HIER rx $n $input - - - -"
    }
    dict for {clock_pin pair} $delays {
      set clock [mid_arrival [get_pins $clock_pin] rise]
      if {[llength $pair] != 2 || $clock eq ""} {
        puts "HIER rx $n $input $clock_pin - - -"
        continue
      }
      set data [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
      puts [format "HIER rx %d %s %s %.1f %.1f %.1f" $n $input $clock_pin $data $clock [expr {$data - $clock}]]
    }
  }
}
progress "measured the RX capture"

# TX edges against the forwarded clock's falling edge at its pin
foreach n $ports {
  set forwarded [get_ports tx${n}_clk_fwd]
  set period [get_property [get_clocks tx${n}_clk_fwd] period]
  set falling [mid_arrival $forwarded fall]
  if {$falling eq ""} {
    puts "HIER tx $n tx${n}_clk_fwd - - - -"
    continue
  }
  set falling [expr {fmod($falling, $period)}]
  foreach port [get_ports "tx${n}_data* tx${n}_valid tx${n}_parity*"] {
    foreach edge {rise fall} {
      set data [mid_arrival $port $edge]
      if {$data eq ""} {
        puts "HIER tx $n [get_full_name $port] $edge - - -"
        continue
      }
      puts [format "HIER tx %d %s %s %.1f %.1f %.1f" $n [get_full_name $port] $edge $data $falling [expr {$data - $falling}]]
    }
  }
}
progress "measured the TX outputs"
puts "HIER done"
