source [file join [file dirname [info script]] stage_slack.tcl]
record_stage 2_floorplan 0
