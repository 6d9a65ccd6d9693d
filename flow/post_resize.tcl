source [file join [file dirname [info script]] test_inputs.tcl]
free_scan_enable 0
source [file join [file dirname [info script]] stage_slack.tcl]
record_stage 3_4_place_resized
