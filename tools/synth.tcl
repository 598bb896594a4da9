# Level synthesis with gatesyn

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(NUM_CORES)

# Read the slow corner in every threshold
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# Read the macros' views after the cells, whose library sets the units
foreach library [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : {}}] {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_WIRE_RC)

# Bar cells
# Scan flops go in by a swap after the floorplan, so synthesis maps no
# register onto one. Clock gates stand in the RTL, behind their wrapper.
set_dont_use $::env(SYNTH_DONT_USE)
set_dont_use {SDF* SDFL* ICG*}
unset_dont_use {ICGx1_ASAP7_75t_*}

# Keep registers as written
# Sign-off pairs the final netlist with the RTL register by register, so
# no register may be dropped for being constant or equal to another, nor
# store its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with hardened blocks and macros as black boxes
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# Report
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_design_area > $reports/synth_area.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt

write_netlist $::env(SYNTH_NETLIST)
