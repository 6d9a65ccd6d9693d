source [file join [file dirname [info script]] stage_timing.tcl]

# one SPEF for each corner, because a single read leaves the fast corner's hold a little off
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
source [file join [file dirname [info script]] clock_check.tcl]
record_routed_stage 6_report
set ::clock_report_file $::env(REPORTS_DIR)/clock_6_final.txt
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
