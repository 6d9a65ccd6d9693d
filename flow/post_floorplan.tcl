source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] stage_slack.tcl]
record_stage 2_1_floorplan 0
