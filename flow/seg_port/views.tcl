# seg_port views for the top

read_db $::env(VIEW_DB)
set name $::env(VIEW_NAME)

# Write the abstract where no corner is given
if {![info exists ::env(VIEW_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
  puts "views.tcl: wrote $::env(VIEW_DIR)/$name.lef"
  exit
}

# Read one corner's libraries and the routed parasitics
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
report_worst_slack -max
report_worst_slack -min
puts "views.tcl: wrote $::env(VIEW_DIR)/${name}_$corner.lib"
