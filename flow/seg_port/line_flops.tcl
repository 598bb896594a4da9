# seg_port line flops at the west edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]

# Rows by index from the bottom of the core
set rows {}
foreach row [$block getRows] {
  set index [expr {([[$row getBBox] yMin] - [$core yMin]) / $row_height}]
  dict set rows $index $row
}

# Note the stretches that taps and end caps already hold near the west edge
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] > $core_left + [ord::microns_to_dbu 10]} {
    continue
  }
  set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
  dict lappend taken $index [list [$box xMin] [$box xMax]]
}

# Follow a net through buffers and inverters to the flops it feeds or comes from
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc flops_fed_by {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_fed_by [$output getNet]]
        }
      }
    }
  }
  return $flops
}

proc flop_driving {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [flop_driving [$input getNet]]
        }
      }
    }
  }
  return ""
}

# Find the RX capture and TX output flops with the height of their pins
set line_flops {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(rx_data|rx_valid|rx_parity|tx_data|tx_valid|tx_parity)} $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin_y [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
  if {[string match rx_* $name]} {
    set flops [flops_fed_by $net]
  } else {
    set flops [flop_driving $net]
  }
  foreach flop $flops {
    lappend line_flops [list $pin_y $flop]
  }
}

# Place each in the free spot nearest its pin's row, at most three deep
# from the core's west edge, and fix it there so that global placement
# keeps the line timing short and even across the bus.
set depth_limit [ord::microns_to_dbu 5]
set placed 0
foreach entry [lsort -integer -index 0 $line_flops] {
  lassign $entry pin_y flop
  set width [[$flop getMaster] getWidth]
  set target [expr {int(($pin_y - [$core yMin]) / $row_height)}]
  set spot ""
  for {set step 0} {$step < 40 && $spot eq ""} {incr step} {
    foreach index [list [expr {$target + $step}] [expr {$target - $step}]] {
      if {![dict exists $rows $index]} {
        continue
      }
      set x $core_left
      set stretches [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
      foreach stretch $stretches {
        lassign $stretch from to
        if {$x + $width > $from && $x < $to} {
          set x $to
        }
      }
      if {$x + $width - $core_left <= $depth_limit} {
        set spot [list $index $x]
        break
      }
    }
  }
  if {$spot eq ""} {
    utl::error FLW 921 "line_flops.tcl: no room near the west edge for [$flop getName]"
  }
  lassign $spot index x
  set row [dict get $rows $index]
  $flop setOrient [$row getOrient]
  $flop setLocation $x [[$row getBBox] yMin]
  $flop setPlacementStatus FIRM
  dict lappend taken $index [list $x [expr {$x + $width}]]
  incr placed
}
puts "line_flops.tcl: $placed line flops placed at the west edge"
