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

# Report what the fixed core holds
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Outline: scan netlist %.1f um2 (%d flops) fills %.1f %% of the %.1f um2 core, die %s" \
  $cell_area $flop_count [expr {100.0 * $cell_area / $core_area}] $core_area $::env(DIE_AREA)]
