source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]
source [file join [file dirname [info script]] endpoint_slack.tcl]

# one SPEF for each corner, because a single read leaves the fast corner's hold a little off
extract_corner_parasitics $::env(RESULTS_DIR)/6_final_extracted
read_block_sdc
source [file join [file dirname [info script]] clock_check.tcl]
record_routed_stage 6_report
write_endpoint_slack $::env(REPORTS_DIR)/endpoint_slack_6_report.tsv
set ::clock_report_file $::env(REPORTS_DIR)/clock_6_final.txt
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
