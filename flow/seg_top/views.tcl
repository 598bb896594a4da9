# seg_top views for the chip

read_db $::env(VIEW_DB)
set name $::env(VIEW_NAME)

# Cut the die outline into rectangles
proc outline_set {edges} {
  set heights [lsort -integer -unique [concat {*}[lmap edge $edges {lrange $edge 1 1}]]]
  set pieces {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x0 y0 x1 y1
      if {$x0 == $x1 && ($y0 - $middle) * ($y1 - $middle) < 0} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend pieces [odb::newSetFromRect $left $low $right $high]
    }
  }
  return [odb::orSets $pieces]
}

# Find the strip from a pin shape to the nearest outline edge it faces
# Returns the gap and the strip, or nothing when no edge faces the shape
# with a strip that stays inside the outline.
proc access_strip {box edges body} {
  lassign $box x0 y0 x1 y1
  set best {}
  foreach edge $edges {
    lassign $edge ax ay bx by
    set strip {}
    if {$ax == $bx && min($ay, $by) <= $y0 && max($ay, $by) >= $y1} {
      if {$ax >= $x1} {
        set strip [list $x1 $y0 $ax $y1]
      } elseif {$ax <= $x0} {
        set strip [list $ax $y0 $x0 $y1]
      }
    } elseif {$ay == $by && min($ax, $bx) <= $x0 && max($ax, $bx) >= $x1} {
      if {$ay >= $y1} {
        set strip [list $x0 $y1 $x1 $ay]
      } elseif {$ay <= $y0} {
        set strip [list $x0 $ay $x1 $y0]
      }
    }
    if {$strip eq {}} {
      continue
    }
    lassign $strip sx0 sy0 sx1 sy1
    set gap [expr {$ax == $bx ? $sx1 - $sx0 : $sy1 - $sy0}]
    if {$gap > 0 && [llength [odb::getRectangles [odb::subtractSet [odb::newSetFromRect {*}$strip] $body]]]} {
      continue
    }
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $strip]
    }
  }
  return $best
}

# Write the abstract where no corner is given
if {![info exists ::env(VIEW_CORNER)]} {
  set lef $::env(VIEW_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Find the layers above the top's own routing
  set free {}
  set above 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {$above} {
      lappend free [$layer getName]
    }
    if {[$layer getName] eq $::env(VIEW_TOP_LAYER)} {
      set above 1
    }
  }
  if {!$above} {
    error "views.tcl: no layer $::env(VIEW_TOP_LAYER) in the technology"
  }

  # Take the L body from the die outline
  # The technology LEF has no OVERLAP layer, so SIZE stays the bounding box
  # and only the obstructions show the L. The notch is left open on every
  # layer because the chip places its synchronisation unit there.
  set block [ord::get_db_block]
  set points [[$block getDieAreaPolygon] getPoints]
  set edges [lmap first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
    concat $first $second
  }]
  set body [outline_set $edges]

  # Open a strip from each set-back pin to the outline
  # The floorplan sets the notch pins 0.1 um back from the outline, which the
  # abstract would enclose in obstruction. Note that the strips are cut
  # without reading the routing, so another net's wire inside one would be
  # hidden from the chip. Supply pins on the top layer need no strip because
  # the chip reaches them from the free layer above.
  set strips [dict create]
  set enclosed {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set reached 0
    set nearest {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply && $layer eq $::env(VIEW_TOP_LAYER)} {
          set reached 1
          continue
        }
        set found [access_strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $edges $body]
        if {$found eq {}} {
          continue
        }
        if {[lindex $found 0] == 0} {
          set reached 1
        } elseif {$nearest eq {} || [lindex $found 0] < [lindex $nearest 1]} {
          set nearest [list $layer {*}$found]
        }
      }
    }
    if {$reached} {
      continue
    }
    if {$nearest eq {}} {
      lappend enclosed [$bterm getName]
      continue
    }
    lassign $nearest layer gap strip
    dict lappend strips $layer [odb::newSetFromRect {*}$strip]
  }
  if {[llength $enclosed]} {
    puts "views.tcl: [llength $enclosed] pins face no outline edge and stay enclosed: [lrange $enclosed 0 9]"
  }

  # Read the abstract's obstructions
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set input [open $lef]
  set lines [split [read $input] \n]
  close $input
  set head {}
  set tail {}
  set obstructions [dict create]
  set part head
  foreach line $lines {
    if {$part eq "head"} {
      lappend head $line
      if {[regexp {^\s*OBS\s*$} $line]} {
        set part obstructions
      }
    } elseif {$part eq "tail"} {
      lappend tail $line
    } elseif {[regexp {^\s*END\s*$} $line]} {
      lappend tail $line
      set part tail
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      dict set obstructions $layer {}
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend obstructions $layer [odb::newSetFromRect {*}[lmap value [list $x0 $y0 $x1 $y1] {
        expr {round($value * $dbu)}
      }]]
    } else {
      error "views.tcl: unexpected obstruction line in $lef: $line"
    }
  }

  # Keep each layer's shapes inside the L body less its access strips
  # The layers above the top's routing lose theirs.
  set kept $head
  dict for {layer shapes} $obstructions {
    if {$layer in $free} {
      continue
    }
    set blocked [odb::andSet [odb::orSets $shapes] $body]
    if {[dict exists $strips $layer]} {
      set blocked [odb::subtractSet $blocked [odb::orSets [dict get $strips $layer]]]
    }
    set rectangles [odb::getRectangles $blocked]
    if {[llength $rectangles]} {
      lappend kept "    LAYER $layer ;"
    }
    foreach rectangle $rectangles {
      set corners [list [$rectangle xMin] [$rectangle yMin] [$rectangle xMax] [$rectangle yMax]]
      set microns [lmap value $corners {format %.10g [expr {double($value) / $dbu}]}]
      lappend kept "     RECT  $microns ;"
    }
  }
  lappend kept {*}$tail
  set output [open $lef w]
  puts -nonewline $output [join $kept \n]
  close $output
  set opened [lmap {layer sets} $strips {format "%d on %s" [llength $sets] $layer}]
  puts "views.tcl: wrote $lef, obstructions on the L body up to $::env(VIEW_TOP_LAYER),\
    access strips: [expr {[llength $opened] ? [join $opened {, }] : {none}}], none on $free"
  exit
}

# Read one corner's libraries and the routed parasitics
# The SRAMs have a typical view only, which every corner reads.
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
report_worst_slack -max
report_worst_slack -min
puts "views.tcl: wrote $::env(VIEW_DIR)/${name}_$corner.lib"
