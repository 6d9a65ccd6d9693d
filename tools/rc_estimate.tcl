set platform $::env(RC_PLATFORM)
set work $::env(RC_WORK)

# Both corners, as the flow's own session loads them: the port budgets take their reference register's clock
# latency from the session, and with the slow corner alone a port path read 3.6 ps apart from the flow's record.
define_corners slow fast
set channel [open $platform/config.mk]
set config [read $channel]
close $channel
regexp {SRAM_SLOW_LIB = \$\(PLATFORM_DIR\)/(\S+)} $config -> sram_slow
regexp {SRAM_FAST_LIB = \$\(PLATFORM_DIR\)/(\S+)} $config -> sram_fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/$sram_slow
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/$sram_fast
read_db $::env(RC_DB)

# estimate from the flow's own global routes
source $::env(RC_SETRC)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

set channel [open $work/estimate_wns.txt w]
puts $channel [format %.4f [worst_slack -max -corner slow]]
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
    set path [lindex [find_timing_paths -corner slow -path_delay max -from [pin_or_port $start] -to [pin_or_port $end]] 0]
    if {$path eq ""} { error "no path from $start to $end in the estimate" }
    puts $output [join [list $start $end [format %.4f [get_property $path slack]]] \t]
}
close $input
close $output
