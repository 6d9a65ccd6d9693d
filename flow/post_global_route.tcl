# The stage's timing repair resizes and moves cells after its design repair, and can leave a slew, load or fanout
# over the margin that only the ECO round on the routed block would mend, after the global-route database that the
# RC correlation estimates from. Design repair runs once more on the stage's last global routes, with the scan
# enable still free, so that the database holds those repairs.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_repair_design.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] test_inputs.tcl]
free_scan_enable 0
