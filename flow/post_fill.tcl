source [file join [file dirname [info script]] stage_timing.tcl]

# the database is written already, so extraction here cannot drop the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef }
record_routed_stage 5_2_route
