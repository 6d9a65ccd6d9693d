source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]

# routed database and its extraction, from the flow's own results
set source_dir [file dirname $::env(ECO_SOURCE)]
load_design [file join .. [file tail $source_dir] [file tail $::env(ECO_SOURCE)]] \
    [file join .. [file tail $source_dir] [file tail $::env(ECO_SOURCE_SDC)]]
set_propagated_clock [all_clocks]

# parasitics at each corner as sign-off reads them, or sign-off's own files where ECO_PARASITICS names their folder
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    foreach corner $::env(CORNERS) {
        set library [lindex $::env([string toupper $corner]_LIB_FILES) 0]
        read_spef -corner $corner $::env(ECO_PARASITICS)/[regsub {^.*_((slow|fast|typ)_[^/]*)\.lib$} $library {\1}].spef
    }
} else {
    read_corner_parasitics [file rootname $::env(ECO_SOURCE)]_extracted.spef
}
read_block_sdc
set block [ord::get_db_block]
puts [format "eco: before, setup %.3f ns, hold %.3f ns slow and %.3f ns fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# pins, places and cells of every net and instance, to find what the repair touches
proc layout_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
        }]]
    }
    return $state
}

remove_fillers
set before [layout_state $block]
global_route -start_incremental

# loads and slews first, then setup, then hold with the delay cells freed
source [file join [file dirname [info script]] test_inputs.tcl]
free_scan_enable 1
repair_design_helper
free_scan_enable 0
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_timing_helper -setup
unset_dont_use $::env(DELAY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(DELAY_CELLS)

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before inst $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before inst $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# nets whose pins changed or moved lose their wires, and are routed again
set after [layout_state $block]
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $before net $name] && [dict get $before net $name] eq [dict get $after net $name]} continue
    odb::dbWire_destroy [$net getWire]
    incr touched
}
global_route -end_incremental
puts "eco: [expr {[dict size [dict get $after inst]] - [dict size [dict get $before inst]]}] cells added, $touched nets rerouted"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# long reroutes can break antenna rules again
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# figures from a fresh extraction, once the database is written
extract_corner_parasitics $::env(RESULTS_DIR)/6_eco
read_block_sdc
record_routed_stage 6_eco
