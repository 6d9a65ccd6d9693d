source [file join [file dirname [info script]] rc_net_table.tcl]

set platform $::env(RC_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob -nocomplain $platform/lef/RM_IHPSG13_*.lef] { read_lef $lef }
read_def $::env(RC_DEF)

# one segment a shape, so that every segment has one layer
define_process_corner -ext_model_index 0 X
extract_parasitics -max_res 0 -ext_model_file $platform/rcx_patterns.rules
write_net_table $::env(RC_TABLE)
