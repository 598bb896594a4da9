# seg_port outline

set block [ord::get_db_block]
set db [ord::get_db]

# Bar cells before the floorplan's own repair, which the flow leaves open
set_dont_use $::env(DONT_USE_CELLS)

# Sum the cell area as it will stand once every flop is a scan flop
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
    set area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core
# Scan, the clock trees, repair and the RX delay matching add 8 to 24 % to
# the scan netlist, so the core holds that much more at the target
# utilization. The plan's aspect ratio keeps the column of partitions.
set core_area [expr {$::env(OUTLINE_GROWTH) * $cell_area / $::env(OUTLINE_UTILIZATION)}]
set row_height 0.27
set site_width 0.054
set core_height [expr {sqrt($core_area / $::env(OUTLINE_ASPECT))}]
set core_height [expr {2 * $row_height * ceil($core_height / (2 * $row_height))}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]

# Leave a margin for the pins' shapes and the grid's ends
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: scan netlist %.1f um2 (%d flops), core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $flop_count $core_width $core_height $die_width $die_height]
