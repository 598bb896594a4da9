# seg_top clock tree report

read_db $::env(TREE_DB)
foreach library $::env(TREE_LIBS) {
  read_liberty $library
}
read_sdc $::env(TREE_SDC)
read_spef $::env(TREE_SPEF)
set_propagated_clock [all_clocks]
unset_timing_derate
set block [ord::get_db_block]
set tech_layers [[ord::get_db_tech] getLayers]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Routed length of a net by layer
proc wire_layers {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "unrouted"
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    dict incr lengths $layer $length
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.0f" $layer [microns [dict get $lengths $layer]]]
  }
  return [join $text ", "]
}

# Driver of a net's input pin
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# Walk from one clock pin back to the port
proc trace {pin_name} {
  set inst_name [file dirname $pin_name]
  set inst [[ord::get_db_block] findInst $inst_name]
  set net [[$inst findITerm [file tail $pin_name]] getNet]
  set stages {}
  while {1} {
    set driver [driver_of $net]
    set wire [wire_layers $net]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$driver eq ""} {
      lappend stages [format "  port %-40s fanout %3d  wire %s" [$net getName] $fanout $wire]
      break
    }
    set cell [$driver getInst]
    set cell_name [$cell getName]
    set out [get_pins $cell_name/[[$driver getMTerm] getName]]
    set input_name [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set in [get_pins $cell_name/$input_name]
    lassign [$cell getLocation] x y
    lappend stages [format "  %-34s %-22s (%6.1f, %6.1f)  in %6.1f out %6.1f ps  fanout %3d  wire %s" \
      $cell_name [[$cell getMaster] getName] [microns $x] [microns $y] \
      [get_property $in arrival_max_rise] [get_property $out arrival_max_rise] $fanout $wire]
    set net [[$cell findITerm $input_name] getNet]
  }
  puts "tree_report: $pin_name at [format %.1f [get_property [get_pins $pin_name] arrival_max_rise]] ps, from the sink back to the port"
  foreach stage $stages {
    puts $stage
  }
}

# The latest and earliest top register, an SRAM and a partition pin
set latest ""
set earliest ""
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "seg_port" || [string match fakeram* $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$latest eq "" || $arrival > $latest_arrival} {
    set latest [get_full_name $pin]
    set latest_arrival $arrival
  }
  if {$earliest eq "" || $arrival < $earliest_arrival} {
    set earliest [get_full_name $pin]
    set earliest_arrival $arrival
  }
}
trace $latest
trace $earliest
foreach name $::env(TREE_EXTRA_PINS) {
  trace $name
}
