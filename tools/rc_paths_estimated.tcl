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
source $::env(RC_SETRC)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

source $::env(RC_PATHS_TCL)
report_listed_paths $work/paths.txt $work/paths_estimated.rpt

# global-route length by layer of every net on those paths, for the log
set channel [open $work/paths_estimated.rpt]
set nets [lsort -unique [lmap {line name} [regexp -all -inline -line {^\s+(\S+) \(net\)$} [read $channel]] { set name }]]
close $channel
foreach name $nets { report_wire_length -net [list $name] -global_route -verbose }
