source [file join [file dirname [info script]] sram_read_registers.tcl]
release_read_registers
source [file join [file dirname [info script]] port_registers.tcl]
release_port_registers
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] stage_slack.tcl]
record_stage 3_3_place_gp
