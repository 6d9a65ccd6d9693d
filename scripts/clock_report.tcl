# a hook sources this with the design loaded; 'make clock-report' runs it on CLOCK_REPORT_ODB with its SDC and SPEF
source [file join [file dirname [info script]] .. flow clock_arrival.tcl]

if {[ord::get_db_block] eq "NULL"} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(CLOCK_REPORT_ODB) $::env(CLOCK_REPORT_SDC)
    set_propagated_clock [all_clocks]
    set spef $::env(RESULTS_DIR)/[file rootname $::env(CLOCK_REPORT_ODB)].spef
    if {[file exists $spef]} {
        foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
    } else {
        estimate_parasitics -placement
    }
    set ::clock_report_file $::env(CLOCK_REPORT_FILE)
}

proc clock_stats {pins corner} {
    set arrivals [lmap pin $pins { set time [clock_arrival $pin $corner]; expr {$time eq "" ? [continue] : $time} }]
    if {![llength $arrivals]} { return [format "%6d %8s %8s %8s %8s" 0 - - - -] }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    format "%6d %8.3f %8.3f %8.3f %8.3f" [llength $arrivals] $low [mean_of $arrivals] $high [expr {$high - $low}]
}

set macro_pins [lmap iterm [macro_clock_pins] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
set lines [list "insertion delay and skew in ns, midway between early and late arrival" \
    [format "%-10s %-6s %-10s %6s %8s %8s %8s %8s" clock corner pins count min mean max skew]]
foreach clock [lsort [lmap found [all_clocks] { get_name $found }]] {
    set registers [register_clock_pins $clock]
    set srams [lmap pin $macro_pins { expr {$clock in [lmap found [get_property $pin clocks] { get_name $found }] ? $pin : [continue]} }]
    foreach corner {slow fast} {
        lappend lines [format "%-10s %-6s %-10s %s" $clock $corner registers [clock_stats $registers $corner]]
        if {[llength $srams]} { lappend lines [format "%-10s %-6s %-10s %s" $clock $corner SRAMs [clock_stats $srams $corner]] }
    }
}

# each SRAM against the registers on its ports
lappend lines "" "SRAM lead on the mean arrival of the registers on its ports, in ns" \
    [format "%-40s %9s %9s %9s %9s" SRAM slow lead fast lead]
foreach pin $macro_pins {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set neighbours [macro_neighbours [get_full_name [get_cells -of_objects $pin]] $clock]
    set row [format "%-40s" [get_full_name [get_cells -of_objects $pin]]]
    foreach corner {slow fast} {
        set arrival [clock_arrival $pin $corner]
        set lead [expr {[mean_of [lmap neighbour $neighbours { clock_arrival $neighbour $corner }]] - $arrival}]
        append row [format " %9.3f %9.3f" $arrival $lead]
    }
    lappend lines $row
}

set channel [open $::clock_report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
