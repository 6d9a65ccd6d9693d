set platform $::env(RC_PLATFORM)
set work $::env(RC_WORK)

# slow corner, routed block with the correlation's extraction
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set channel [open $platform/config.mk]
regexp {SRAM_SLOW_LIB = \$\(PLATFORM_DIR\)/(\S+)} [read $channel] -> sram_lib
close $channel
read_liberty $platform/$sram_lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob -nocomplain $platform/lef/RM_IHPSG13_*.lef] { read_lef $lef }
read_def $::env(RC_DEF)
read_spef $work/extracted.spef
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] rc_paths.tcl]
report_listed_paths $work/paths.txt $work/paths_extracted.rpt
