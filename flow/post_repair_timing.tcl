source [file join [file dirname [info script]] stage_slack.tcl]
record_stage 3_6_place_repair_timing
