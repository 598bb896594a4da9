# Spare cell clusters

# One cluster: logic of two drives and the common two-input functions,
# two scan flops and the ties that hold every input
set ::spare_cells {
  inv1 INVx1_ASAP7_75t_R
  inv2 INVx2_ASAP7_75t_R
  buf2 BUFx2_ASAP7_75t_R
  buf4 BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  xnor2 XNOR2x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
}

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock pin back through gates and repeaters to its port
proc spare_clock_port {net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [spare_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  format "%.3f %.3f" [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

# Write the registers, macros, ports and macro pins for the planner
proc spare_dump {path core_clock pin_macros} {
  set block [ord::get_db_block]
  set out [open $path w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      puts $out "MACRO [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
      if {![string match $pin_macros [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set box [$iterm getBBox]
        puts $out "PINCELL [$inst getName] [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]"
      }
      continue
    }
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set core 0
    if {$clock ne "NULL" && [spare_clock_port [$clock getNet]] eq $core_clock} {
      set core 1
    }
    puts $out "REG [$inst getName] [spare_centre $inst] $core"
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    puts $out "ROW [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      puts $out "PORT [$bterm getName] [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]"
      break
    }
  }
  close $out
}

# Make one cluster at a site, every input tied, no output connected
proc spare_cluster {name x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ties {}
  foreach {level master pin} {lo TIELOx1_ASAP7_75t_R L hi TIEHIx1_ASAP7_75t_R H} {
    set tie [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_tie$level"]
    set net [odb::dbNet_create $block "spare_${name}_$level"]
    [$tie findITerm $pin] connect $net
    dict set ties $level $net
    lappend cells $tie
  }
  set toggle 0
  foreach {cell master} $::spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_$cell"]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      # Tie a flop's clock, data, scan input and enable low, so that it is no clock sink and on no chain
      if {[string match SDF* $master]} {
        set level lo
      } else {
        set level [expr {[incr toggle] % 2 ? "lo" : "hi"}]
      }
      [$inst findITerm [$mterm getName]] connect [dict get $ties $level]
    }
    lappend cells $inst
  }

  # Keep repair off the spares, but leave the flops free, since the tree builder stops on a dont_touch flop
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  set step [ord::microns_to_dbu 0.27]
  set index 0
  foreach inst $cells {
    $inst setLocation [expr {[ord::microns_to_dbu $x] + ($index % 4) * 3 * $step}] \
      [expr {[ord::microns_to_dbu $y] + ($index / 4 - 2) * $step}]
    $inst setPlacementStatus PLACED
    incr index
  }
  return [llength $cells]
}

# Plan the sites, make a cluster at each and report the count
proc spare_stage {core_clock pin_macros plan_args} {
  set work $::env(RESULTS_DIR)
  spare_dump $work/spare_placement.txt $core_clock $pin_macros
  set log [exec python3 $::spare_planner $work/spare_placement.txt $work/spare_sites.txt {*}$plan_args 2>@1]
  puts $log
  set clusters 0
  set cells 0
  set sites [open $work/spare_sites.txt]
  while {[gets $sites line] >= 0} {
    lassign $line name x y
    incr cells [spare_cluster $name $x $y]
    incr clusters
  }
  close $sites
  global_connect
  puts "spare_cells.tcl: $cells spare cells in $clusters clusters"
}

set ::spare_planner [file join [file dirname [info script]] spare_plan.py]
