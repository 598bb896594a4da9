# seg_top pins

set block [ord::get_db_block]
set die_top [microns [[$block getDieArea] yMax]]

# Find the notch corner, the vertex inside the die's bounding box
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > 0 && $x < [[$block getDieArea] xMax] && $y > 0 && $y < [[$block getDieArea] yMax]} {
    set notch_x [microns $x]
    set notch_y [microns $y]
  }
}

# Track grid of the pin layers
set track_offset 0.012
set track_pitch 0.048

# Ports whose names, less any bit index, match one of the patterns
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} base
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Order bus bits from the highest index down, buses in the order given
proc bus_order {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set bits {}
    foreach name [port_names [list $pattern]] {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# Place one pin on an edge, its shape inside the die
# A pin is 0.084 um long, the least that meets the area rule of M4 and M5.
# The router takes the cut-away corner as an obstruction, so a pin on the
# notch's face stands back from it by 0.1 um, two M4 tracks; 0.04 um, the
# end-to-end spacing, still left it a spacing fault with the notch.
proc pin_at {name layer edge along} {
  upvar die_top top notch_x notch
  set length 0.084
  set inset [expr {$length / 2.0}]
  set notch_setback 0.1
  switch $edge {
    west { set location [list $inset $along] }
    notch { set location [list [expr {$notch - $inset - $notch_setback}] $along] }
    south { set location [list $along $inset] }
    north { set location [list $along [expr {$top - $inset}]] }
  }
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set size [expr {$edge in {west notch} ? [list $length [ord::dbu_to_microns $width]] : [list [ord::dbu_to_microns $width] $length]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# Spread ports evenly over a stretch of one edge, each on a track
proc spread_pins {names layer edge from to} {
  upvar track_offset offset track_pitch pitch
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  if {$step < 2 * $pitch} {
    error "pins: $count pins do not fit between $from and $to um on the $edge edge"
  }
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    uplevel [list pin_at $name $layer $edge [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]]
    set position [expr {$position + $step}]
  }
}

# Line pins
# Each port's RX and TX pins face its partition's own, level with them and on
# the same layer, so that the data and its forwarded clock take equal wires.
set line_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "seg_port"} {
    continue
  }
  set west [[$inst getBBox] xMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] > $west} {
      continue
    }
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach bterm [$net getBTerms] {
      pin_at [$bterm getName] $layer west $y
      incr line_pins
    }
  }
}
puts "pins: $line_pins line pins on the west edge"

# Fabric pins
# Each column of bank tiles takes two ports on the south edge below it, the
# higher-numbered port to the west.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {u_bank(\d)_0} [$inst getName] -> port]} {
    set box [$inst getBBox]
    set column_x [microns [$box xMin]]
    lappend column_ports($column_x) $port
  }
}
set sram_width [microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set columns [lsort -real [array names column_ports]]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
foreach column_x $columns {
  set half [expr {$column_pitch / 2.0}]
  set from [expr {$column_x - ($column_pitch - 2 * $sram_width - 12.0) / 2.0}]
  foreach port [lsort -integer -decreasing $column_ports($column_x)] {
    set names [bus_order [list fab${port}_ingress_data fab${port}_ingress_credit fab${port}_port_ready \
      fab${port}_fabric_ready fab${port}_egress_credit fab${port}_egress_data]]
    spread_pins $names M5 south $from [expr {$from + $half}]
    set from [expr {$from + $half}]
  }
}
puts "pins: fabric pins on the south edge below [llength $columns] tile columns"

# Synchronisation unit and core clock
# The time-of-day counter sits at mid-height of the strip, level with these.
set middle [expr {($notch_y + $die_top) / 2.0}]
set sync_names [bus_order {sync_tod_value sync_tod_load sync_tod_epoch sync_incr_value sync_incr_load}]
spread_pins [concat $sync_names [bus_order {core_clk core_rst_n sync_tod}]] M4 notch \
  [expr {$middle - 12.0}] [expr {$middle + 12.0}]
puts "pins: synchronisation unit and core clock on the notch's west face"

# AHB-Lite and scan
# The AHB-Lite slave sits at the north end of the strip, scan above the column.
set column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "seg_port"} {
    set column_east [expr {max($column_east, [microns [[$inst getBBox] xMax]])}]
  }
}
set ahb_names [bus_order {ahb_haddr ahb_hwdata ahb_hrdata ahb_hsel ahb_htrans ahb_hwrite ahb_hsize \
  ahb_hburst ahb_hprot ahb_hmastlock ahb_hready ahb_hreadyout ahb_hresp}]
spread_pins $ahb_names M5 north [expr {$column_east + 12.0}] [expr {$notch_x - 4.0}]
spread_pins [bus_order {scan_en scan_mode scan_in scan_out}] M5 north \
  [expr {$column_east / 2.0 - 30.0}] [expr {$column_east / 2.0 + 30.0}]
puts "pins: AHB-Lite and scan on the north edge"

# Check that every port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact {NONE UNPLACED} [$bterm getFirstPinPlacementStatus]] >= 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
