source [file join [file dirname [info script]] test_inputs.tcl]
free_scan_enable 1
