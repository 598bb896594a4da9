# seg_top power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M7 straps run over everything and are the grid's pins, where the chip
# feeds the block. M5 and M6 serve the top's own rows and stop at the
# partitions, which own M1 to M6. The 16 buffer SRAMs draw 96 mW in the
# lower arm, between feed points 43.2 um apart, so M6 and M7 carry straps
# of the widest width that the kit allows (0.544 um) every 2.7 um. At 10.8
# um with narrower straps the arm's cells sat 30 to 35 mV down.
# The rows' M1 and M2 rails are 0.018 um wide, about 28 ohm per um of the
# pair, so a large clock buffer at the first site of a row beside an SRAM
# lost 2 to 4 mV on its way to the nearest M5 strap of its net, which the
# SRAM's halo could leave 5.4 um away. M5 straps of both nets every 2.7 um
# keep any row end within 2.7 um of each.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.544 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 2.7 -offset 1.35
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 cuts 0.08 um apart, because the default arrays break the
# deck's via spacing above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08

# Partitions
# Their grid ends in M6 pins, which the M7 straps cross.
define_pdn_grid -name partitions -macro -cells {seg_port} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

# SRAMs
# Their supply pins run across them on M4. M5 straps over each macro join
# those pins to the core grid's M6 straps, which pass over the macros.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE -halo 2
add_pdn_stripe -grid srams -layer M5 -width 0.216 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
