source [file join [file dirname [info script]] stage_timing.tcl]

# The global-route record is taken here, from the written database, because repair and antenna repair leave
# the global routes in memory a little apart from those that the database keeps (3 ps of WNS on run 11).
estimate_parasitics -global_routing
read_block_sdc
record_routed_stage 5_1_grt
