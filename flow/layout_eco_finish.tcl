source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]

# the spliced DEF read into a database of its own, with the start database's constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/$::env(LAYOUT_ECO_STAGE)_spliced.def
read_sdc $::env(RESULTS_DIR)/6_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_block_sdc

global_connect
check_placement
set violations [check_antennas]
puts "$::env(LAYOUT_ECO_STAGE): $violations antenna violations"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

extract_corner_parasitics $::env(RESULTS_DIR)/$::env(LAYOUT_ECO_STAGE)
read_block_sdc
record_routed_stage $::env(LAYOUT_ECO_STAGE)
