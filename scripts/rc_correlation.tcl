source [file join [file dirname [info script]] rc_net_table.tcl]
set platform $::env(RC_PLATFORM)
set work $::env(RC_WORK)

# slow corner, routed block
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set channel [open $platform/config.mk]
regexp {SRAM_SLOW_LIB = \$\(PLATFORM_DIR\)/(\S+)} [read $channel] -> sram_lib
close $channel
read_liberty $platform/$sram_lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob -nocomplain $platform/lef/RM_IHPSG13_*.lef] { read_lef $lef }
read_def $::env(RC_DEF)

# extraction, one segment a shape
define_process_corner -ext_model_index 0 X
extract_parasitics -max_res 0 -ext_model_file $platform/rcx_patterns.rules
write_net_table $work/nets.tsv
write_spef $work/extracted.spef
read_spef $work/extracted.spef

# The port budgets take their reference pins from the clock arrivals that the SDC finds, so it is read once the
# wires are annotated, as at sign-off. Recovery counts with setup, as in the flow's stage figures.
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1

# worst setup paths, extracted
set path_count $::env(RC_PATHS)
set paths {}
foreach end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
    lappend paths [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [get_property $end slack]]
}
set paths [lrange [lsort -real -index 2 $paths] 0 [expr {$path_count - 1}]]

set channel [open $work/extracted.tsv w]
puts $channel [join {startpoint endpoint extracted} \t]
foreach path $paths {
    lassign $path start end extracted
    puts $channel [join [list $start $end [format %.4f $extracted]] \t]
}
close $channel
