# seg_top placement congestion

# Route the placement globally
# The traffic of ports 0 to 4 turning into the lower arm is the floorplan's
# main risk, so every placement is routed once to measure it. The clock tree
# stage starts from the placement alone and the route stage routes anew.
global_route -allow_congestion -critical_nets_percentage 0 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt

# Write capacity and usage per layer for blocks of 4 x 4 gcells
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set span 4
set columns [expr {([llength $xs] + $span - 1) / $span}]
set rows [expr {([llength $ys] + $span - 1) / $span}]
set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
set channel [open $::env(REPORTS_DIR)/3_congestion.txt w]
puts $channel "grid [lindex $xs 0] [lindex $ys 0] [expr {$span * $step}] $columns $rows"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  for {set column 0} {$column < $columns} {incr column} {
    set line {}
    for {set row 0} {$row < $rows} {incr row} {
      set capacity 0
      set usage 0
      for {set x [expr {$column * $span}]} {$x < min(($column + 1) * $span, [llength $xs])} {incr x} {
        for {set y [expr {$row * $span}]} {$y < min(($row + 1) * $span, [llength $ys])} {incr y} {
          set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
          set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
        }
      }
      lappend line [expr {round($capacity)}] [expr {round($usage)}]
    }
    puts $channel "[$layer getName] $column $line"
  }
}
close $channel
puts "congestion: usage of $columns x $rows blocks written to $::env(REPORTS_DIR)/3_congestion.txt"
