# seg_top ECO, fill and final timing

source $::env(ECO_FLOW_DIR)/common.tcl

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco.spef
report_eco_timing

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
