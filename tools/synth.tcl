# gatesyn tools/synth.tcl OUTPUT_DIR PLATFORM_DIR SDC RTL_FILES.., with SYNTH_DEFINES in the environment
lassign $argv output platform sdc
set sources [lrange $argv 3 end]
set top scppm_channel
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
file mkdir $output

set_thread_count 6

# libraries: the slow corner first, since it sets the units, and the SRAM last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef

# cells kept out of synthesis; the instantiated clock gate is not inferred, so it may stay listed
set channel [open $platform/cells/dont_use.txt]
set barred [lsearch -all -inline -not -exact [split [string trim [read $channel]] \n] sg13g2_slgcp_1]
close $channel
set_dont_use $barred

# registers stay as written, so the sign-off comparison with the RTL pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# build-time defines, such as SCPPM_ENGINES=2 for the two-engine derivative; none for the released block
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top $top {*}$defines {*}$sources
link_design $top

# always-enabled clock gates would otherwise be dissolved
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $output/stages

write_netlist $output/$top.v
report_cell_usage -flat > $output/cells.rpt
report_design_area > $output/area.rpt
report_checks -path_count 5 > $output/timing.rpt
report_wns > $output/wns.rpt
report_tns >> $output/wns.rpt

# cell summary, with buffers and the SRAMs counted apart
set channel [open $output/cells.rpt]
set usage [read $channel]
close $channel
set counts [dict create cells 0 cells_area 0 registers 0 registers_area 0 buffers 0 buffers_area 0 macros 0 macros_area 0]
foreach line [split $usage \n] {
    if {[scan $line "%d %f %s" count area cell] != 3 || $cell eq "cells"} continue
    set kind cells
    if {[string match "sg13g2_buf_*" $cell]} { set kind buffers }
    if {[regexp {^sg13g2_s?df} $cell]} { set kind registers }
    if {$cell eq $sram} { set kind macros }
    dict incr counts $kind $count
    dict set counts ${kind}_area [expr {[dict get $counts ${kind}_area] + $area}]
    if {$kind eq "registers"} {
        dict incr counts cells $count
        dict set counts cells_area [expr {[dict get $counts cells_area] + $area}]
    }
}
set channel [open $output/summary.txt w]
foreach kind {cells registers buffers macros} {
    puts $channel [format "%-10s %7d %12.1f" $kind [dict get $counts $kind] [dict get $counts ${kind}_area]]
}
close $channel
