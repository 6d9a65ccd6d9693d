set platform $::env(RC_PLATFORM)
set work $::env(RC_WORK)

# slow corner, the flow's global-route database
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set channel [open $platform/config.mk]
regexp {SRAM_SLOW_LIB = \$\(PLATFORM_DIR\)/(\S+)} [read $channel] -> sram_lib
close $channel
read_liberty $platform/$sram_lib
read_db $::env(RC_DB)

# estimate from the flow's own global routes
source $::env(RC_SETRC)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

set channel [open $work/estimate_wns.txt w]
puts $channel [format %.4f [worst_slack -max]]
close $channel

# the extracted paths, estimated
proc pin_or_port {name} {
    if {[catch {get_pins $name} found] || $found eq ""} { return [get_ports $name] }
    return $found
}

set input [open $work/extracted.tsv]
gets $input
set output [open $work/estimated.tsv w]
puts $output [join {startpoint endpoint estimated} \t]
while {[gets $input line] >= 0} {
    lassign [split $line \t] start end
    set path [lindex [find_timing_paths -path_delay max -from [pin_or_port $start] -to [pin_or_port $end]] 0]
    if {$path eq ""} { error "no path from $start to $end in the estimate" }
    puts $output [join [list $start $end [format %.4f [get_property $path slack]]] \t]
}
close $input
close $output
