# 'make endpoint-slack' runs this on ENDPOINT_ODB with its SDC, timed on placement estimates as the flow times that stage
source [file join [file dirname [info script]] .. flow endpoint_slack.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ENDPOINT_ODB) $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_endpoint_slack $::env(ENDPOINT_FILE)
