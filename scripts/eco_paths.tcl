# Worst setup and hold paths through the cells that the counter-clear ECO added (named eco1_clear_* by the patch,
# and the repair's buffers on their nets), on the ECO's final database with its own extraction at both corners.
# 'make eco-paths' runs it in the flow on ECO_PATHS_ODB with its SDC and ECO_PATHS_SPEF; it writes ECO_PATHS_FILE.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] flow stage_timing.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow corner_parasitics.tcl]
load_design $::env(ECO_PATHS_ODB) $::env(ECO_PATHS_SDC)
read_corner_parasitics $::env(ECO_PATHS_SPEF)
read_block_sdc

# ECO_PATHS_CELLS names a file of the patch's cells, one a line, in place of the counter-clear patch's
set names eco1_clear_*
if {[info exists ::env(ECO_PATHS_CELLS)] && $::env(ECO_PATHS_CELLS) ne ""} {
    set channel [open $::env(ECO_PATHS_CELLS)]
    set names [split [string trim [read $channel]] \n]
    close $channel
}
set cells [get_cells $names]
if {[llength $cells] == 0} { error "eco paths: no patch cells ($names) in $::env(ECO_PATHS_ODB)" }
set pins [get_pins -of_objects $cells -filter "direction == output"]

set channel [open $::env(ECO_PATHS_FILE) w]
puts $channel "# [llength $cells] patch cells; worst paths through their outputs"
foreach {kind corner} {max slow min fast min slow} {
    foreach path [find_timing_paths -through $pins -path_delay $kind -corner $corner -group_path_count 5 \
            -endpoint_path_count 1 -sort_by_slack] {
        puts $channel [format "%s %s %8.3f %s -> %s" [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
# the clear's own path, from the written CLEAR bit's register through the patch to the counters
if {![info exists ::env(ECO_PATHS_CELLS)] || $::env(ECO_PATHS_CELLS) eq ""} {
    set clear_bit [get_cells {u_axil_regs.reg_wr_data[1]*}]
    if {[llength $clear_bit] != 1} { error "eco paths: [llength $clear_bit] registers for the written bit 1" }
    foreach {kind corner} {max slow min fast} {
        foreach path [find_timing_paths -from $clear_bit -through $pins -path_delay $kind -corner $corner \
                -group_path_count 1 -sort_by_slack] {
            puts $channel [format "clear %s %s %8.3f %s -> %s" [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $channel
