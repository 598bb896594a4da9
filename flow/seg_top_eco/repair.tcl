# seg_top ECO, repair on the routed wires

source $::env(ECO_FLOW_DIR)/common.tcl
set known [cell_names]

# Time the routed edit on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_3_route.spef
read_spef -corner slow $::env(RESULTS_DIR)/7_3_route.spef
read_spef -corner fast $::env(RESULTS_DIR)/7_3_route.spef
report_eco_timing

# Repair every end that misses its margin, with the start's cells held, so
# that only new buffers serve and no start cell moves or changes size
hold_start_cells
source $::env(ECO_ROUTED_TCL)
free_start_cells
puts "eco: [name_new_cells $known] cells added by the repair"
check_placement
write_db $::env(RESULTS_DIR)/7_4_repair.odb
