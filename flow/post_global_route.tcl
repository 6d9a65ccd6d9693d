source [file join [file dirname [info script]] stage_timing.tcl]
record_routed_stage 5_1_grt
