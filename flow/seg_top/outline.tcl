# seg_top outline

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "outline: no LEF for $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value step} {
  return [expr {round(round($value / $step) * $step * 1000.0) / 1000.0}]
}

lassign [master_size seg_port] partition_width partition_height
lassign [master_size fakeram_256x128] sram_width sram_height
lassign [master_size fakeram7_256x32] histogram_width histogram_height

# Partition column
# Partitions stand 2.16 um apart in y and 0.432 um in x, multiples of the
# kit's track pitches, so that their pins lie on the top's tracks. The west
# margin holds the port buffers between the pins and the partitions.
set ::plan(column_x) 6.912
set ::plan(column_pitch) [snap [expr {$partition_height + 10.0}] 2.16]
set ::plan(channel) [expr {$::plan(column_pitch) - $partition_height}]
set column_height [expr {7 * $::plan(column_pitch) + $partition_height}]
set ::plan(margin) 17.28
if {$::plan(channel) > 12.0} {
  error "outline: the partition channel would be $::plan(channel) um"
}

# Bounding box, 1.4 times as tall as it is wide
set height [expr {0.54 * ceil(($column_height + 2 * $::plan(margin)) / 0.54)}]
set width [expr {0.054 * ceil($height / 1.4 / 0.054)}]

# Notch
# The vertical arm holds the column, the histogram SRAMs of ports 0 to 4 and
# the logic strip, about 80 um from the column to the notch. The notch takes
# 30% of the box, unless the lower arm would then be too short for the south
# band of fabric registers, two rows of bank tiles with their channel, and a
# band of about 36 um above them where the traffic of ports 0 to 4 turns east.
set ::plan(south_band) 23.76
set ::plan(tile_channel) 12.0
set arm [expr {0.054 * ceil(($::plan(column_x) + $partition_width + 80.0) / 0.054)}]
set lower_least [expr {$::plan(south_band) + 2 * $sram_height + $::plan(tile_channel) + 36.0}]
set notch_height [expr {0.3 * $width * $height / ($width - $arm)}]
set lower [expr {0.27 * ceil(max($height - $notch_height, $lower_least) / 0.27)}]
set share [expr {($width - $arm) * ($height - $lower) / ($width * $height)}]
puts [format "outline: box %.3f x %.3f um, notch %.3f x %.3f um (%.1f %% of the box), L %.0f um2" \
  $width $height [expr {$width - $arm}] [expr {$height - $lower}] [expr {100 * $share}] \
  [expr {$width * $height * (1 - $share)}]]

# Die and core, the core 1.08 um inside every edge
set core 1.08
set ::env(DIE_AREA) [format "0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f" \
  $width $width $lower $arm $lower $arm $height $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" \
  $core $core [expr {$width - $core}] $core [expr {$width - $core}] [expr {$lower - $core}] \
  [expr {$arm - $core}] [expr {$lower - $core}] [expr {$arm - $core}] [expr {$height - $core}] \
  $core [expr {$height - $core}]]
