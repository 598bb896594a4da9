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
