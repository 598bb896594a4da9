# seg_top floorplan

set block [ord::get_db_block]

# Take the level's own settings of the router, which the database keeps
if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Find partitions and SRAMs by master and port number
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "seg_port" && [regexp {u_port(\d)} $name -> port]} {
    set partition($port) $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {u_hist(\d)} $name -> port]} {
    set histogram($port) $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {u_bank(\d)_(\d)} $name -> port bank]} {
    set buffer($port,$bank) $inst
  }
}
puts "floorplan: [array size partition] partitions, [array size histogram] histogram SRAMs, [array size buffer] buffer SRAMs"
if {[array size partition] != 8 || [array size histogram] != 8 || [array size buffer] != 16} {
  error "floorplan: expected 8 partitions, 8 histogram SRAMs and 16 buffer SRAMs"
}

# Find the notch corner, the vertex inside the die's bounding box
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x [microns $x]
    set notch_y [microns $y]
  }
}

# Partition column
# Port 0 is at the north, so that the line pins keep the framer's order.
set partition_master [$partition(0) getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set column_bottom [expr {[microns [$die yMax]] - $::plan(margin) - 7 * $::plan(column_pitch) - $partition_height}]
set column_bottom [expr {2.16 * round($column_bottom / 2.16)}]
for {set port 0} {$port < 8} {incr port} {
  set partition_y($port) [expr {$column_bottom + (7 - $port) * $::plan(column_pitch)}]
  place_fixed $partition($port) $::plan(column_x) $partition_y($port) R0
}
set column_east [expr {$::plan(column_x) + $partition_width}]
puts [format "floorplan: partitions %.3f x %.3f um from y %.2f um, channel %.2f um" \
  $partition_width $partition_height $column_bottom $::plan(channel)]

# Histogram SRAMs
# Each sits 12 um east of its partition, pins facing west, level with the
# partition's own histogram pins: ports 0 to 4 in the logic strip, ports 5 to
# 7 at the west end of the lower arm.
set histogram_x [expr {0.432 * floor(($column_east + 12.0) / 0.432)}]
for {set port 0} {$port < 8} {incr port} {
  set sram_nets {}
  foreach iterm [$histogram($port) getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend sram_nets [[$iterm getNet] getName]
    }
  }
  set pin_y {}
  foreach iterm [$partition($port) getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $sram_nets} {
      lappend pin_y [[[$iterm getMTerm] getBBox] yCenter]
    }
  }
  set height [microns [[$histogram($port) getMaster] getHeight]]
  set middle [expr {[microns [tcl::mathop::+ {*}$pin_y]] / [llength $pin_y]}]
  set y [expr {$partition_y($port) + $middle - $height / 2.0}]
  set y [expr {min(max($y, $partition_y($port)), $partition_y($port) + $partition_height - $height)}]
  place_fixed $histogram($port) $histogram_x [expr {0.048 * round($y / 0.048)}] R0
}

# Bank tiles
# A tile is bank 0 mirrored and bank 1 upright, their pin edges facing across
# a 12 um strip of bank-interface logic. Tiles stand in two rows of four east
# of the histogram SRAMs. Along the south edge the fabric pins run from port 7
# in the west to port 0 in the east, two ports below each column, so that the
# ports entering from the west (5 to 7) and from the strip (0 to 4) reach
# their tiles and pins without crossing.
set sram_master [$buffer(0,0) getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set tile_width [expr {2 * $sram_width + 12.0}]
set histogram_east [expr {$histogram_x + [microns [[$histogram(0) getMaster] getWidth]]}]
set tile_x0 [expr {0.432 * floor(($histogram_east + 12.0) / 0.432)}]
set south_row_y $::plan(south_band)
set north_row_y [expr {2.16 * floor(($south_row_y + $sram_height + $::plan(tile_channel)) / 2.16)}]
set tiles {
  0 north 6  0 south 7
  1 north 5  1 south 4
  2 north 3  2 south 2
  3 north 1  3 south 0
}
foreach {column row port} $tiles {
  set x [expr {$tile_x0 + $column * ($tile_width + 12.0)}]
  set y [expr {$row eq "north" ? $north_row_y : $south_row_y}]
  place_fixed $buffer($port,0) $x $y MY
  place_fixed $buffer($port,1) [expr {$x + $sram_width + 12.0}] $y R0
}
set tile_east [expr {$tile_x0 + 4 * $tile_width + 3 * 12.0}]
puts [format "floorplan: tiles from x %.2f to %.2f um, rows at y %.2f and %.2f um, %.2f um below the notch" \
  $tile_x0 $tile_east $south_row_y $north_row_y [expr {$notch_y - $north_row_y - $sram_height}]]

# Pins
source [file join [file dirname [info script]] pins.tcl]
