set platform $::env(RC_PLATFORM)
set work $::env(RC_WORK)

# slow corner, the flow's global-route database and its estimate
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set channel [open $platform/config.mk]
regexp {SRAM_SLOW_LIB = \$\(PLATFORM_DIR\)/(\S+)} [read $channel] -> sram_lib
close $channel
read_liberty $platform/$sram_lib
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
