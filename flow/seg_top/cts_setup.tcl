# seg_top clock tree set-up

# Estimate clock wires on M5, where the tree is routed
# The platform's clock estimate is for thin layers and more than doubles
# the resistance that the router's clock wires have.
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the core clock
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that feed them. They are hung on the register tree
# once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeram7_256x32}} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts_setup: [llength $::sram_clock_pins] SRAM clock pins taken off the core clock"
