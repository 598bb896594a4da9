# seg_top clock tree set-up

# Estimate clock wires on M5, where the tree is routed
# The platform's clock estimate is for thin layers and more than doubles
# the resistance that the router's clock wires have.
set_wire_rc -clock -layer M5

# Take the SRAMs' and the partitions' clock pins off the core clock
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that feed them, and it hangs the partitions as
# leaves of the register tree, so that their long insertion delay holds
# the whole tree back. The register tree is built alone, and the cts_repair
# hook then hangs the SRAMs on it and gives the partitions a trunk of their
# own.
set ::sram_clock_pins {}
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeram_256x128 fakeram7_256x32}} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins $pin
    $pin disconnect
  } elseif {$master eq "seg_port"} {
    set pin [$inst findITerm core_clk]
    lappend ::partition_clock_pins $pin
    $pin disconnect
  }
}
puts "cts_setup: [llength $::sram_clock_pins] SRAM and [llength $::partition_clock_pins] partition clock pins taken off the core clock"

# Split each clock gate whose registers lie in two groups 250 um apart
# A bank interface's write gate clocks registers beside its partition and
# in its tile, up to 300 um apart, and the gate lands between them at the
# corner cut. Its gated tree then ran 400 um on detoured upper wires and
# clocked 121 registers 150 ps late (trial seg_top-spares-03t). Each group
# gets a gate of its own, on the same enable, at the group's centre. A
# group of fewer than 16 stays, since the tree builder may leave so small a
# clock without a tree.
proc sink_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] ok px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

set block [ord::get_db_block]
set split 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] < 16} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin $sinks {
    lassign [$pin getAvgXY] ok px py
    lappend xs $px
    lappend ys $py
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[ord::dbu_to_microns [expr {int($span)}]] < 150.0} {
    continue
  }

  # Part the registers in two by their nearer of two centres, seeded by
  # the register farthest from the centre and the one farthest from that
  lassign [sink_centre $sinks] cx cy
  set ax $cx
  set ay $cy
  foreach seed {a b} {
    set best -1
    foreach pin $sinks {
      lassign [$pin getAvgXY] ok px py
      set reach [expr {$seed eq "a" ? abs($px - $cx) + abs($py - $cy) : abs($px - $ax) + abs($py - $ay)}]
      if {$reach > $best} {
        set best $reach
        set sx $px
        set sy $py
      }
    }
    if {$seed eq "a"} {
      set ax $sx
      set ay $sy
    } else {
      set bx $sx
      set by $sy
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set near {}
    set far {}
    foreach pin $sinks {
      lassign [$pin getAvgXY] ok px py
      if {abs($px - $ax) + abs($py - $ay) <= abs($px - $bx) + abs($py - $by)} {
        lappend near $pin
      } else {
        lappend far $pin
      }
    }
    if {[llength $near] == 0 || [llength $far] == 0} {
      break
    }
    lassign [sink_centre $near] ax ay
    lassign [sink_centre $far] bx by
  }
  if {[llength $near] < 16 || [llength $far] < 16} {
    continue
  }
  if {abs($ax - $bx) + abs($ay - $by) < [ord::microns_to_dbu 250.0]} {
    continue
  }

  # Clone the gate for the far group
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split"]
  foreach pin [$gate getITerms] {
    set net [$pin getNet]
    set name [[$pin getMTerm] getName]
    if {$net eq "NULL" || $name eq "GCLK" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    [$clone findITerm $name] connect $net
  }
  set net [odb::dbNet_create $block "[$gated getName]_split"]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach pin $far {
    $pin disconnect
    $pin connect $net
  }
  $gate setLocation [expr {int($ax)}] [expr {int($ay)}]
  $clone setLocation [expr {int($bx)}] [expr {int($by)}]
  $clone setPlacementStatus PLACED
  puts [format "cts_setup: %s split, %d and %d registers %.0f um apart" [$gate getName] [llength $near] [llength $far] \
    [ord::dbu_to_microns [expr {int(abs($ax - $bx) + abs($ay - $by))}]]]
  incr split
}
if {$split > 0} {
  global_connect
  detailed_placement
}
puts "cts_setup: $split clock gates split"
