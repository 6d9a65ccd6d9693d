source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]

extract_corner_parasitics $::env(RESULTS_DIR)/5_2_route
read_block_sdc
record_routed_stage 5_2_route
