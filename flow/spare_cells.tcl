source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]
source [file join [file dirname [info script]] layout_state.tcl]

# the counter-clear ECO's final database, copied in by make once its DEF hash was checked
load_design 6_start.odb 6_start.sdc
read_block_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]

remove_fillers
set before [layout_state $block]
global_route -start_incremental

# The clusters' cells and places come from scripts/spare_plan.py, which puts each cell of a cluster in the free sites
# nearest to its lattice point, the flop first.
set tie_level {
    sg13g2_sdfrbpq_1 low sg13g2_mux2_1 low sg13g2_xor2_1 low sg13g2_inv_2 low sg13g2_buf_4 low
    sg13g2_nand2_1 high sg13g2_nor2_1 high sg13g2_a21oi_1 high sg13g2_o21ai_1 high
}
set clusters 0
proc spare_cluster {number region x y cells} {
    global block db tie_level clusters
    set low [odb::dbNet_create $block spare_${number}_low]
    set high [odb::dbNet_create $block spare_${number}_high]
    foreach {name master_name cell_x cell_y orient} $cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        switch $master_name {
            sg13g2_tielo { [$inst findITerm L_LO] connect $low }
            sg13g2_tiehi { [$inst findITerm L_HI] connect $high }
            default {
                set tie [set [dict get $tie_level $master_name]]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                    [$inst findITerm [$mterm getName]] connect $tie
                }
            }
        }
    }
    incr clusters
}
source $::env(SPARE_PLAN_TCL)
set placed {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { dict set placed [$inst getName] [$inst getLocation] }
}

# only the spares move: every start cell is locked while they are legalised
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before inst [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# the plan's places are legal, so legalization must leave them
dict for {name location} $placed {
    if {[[$block findInst $name] getLocation] ne $location} { error "spares: legalization moved $name" }
}

set after [layout_state $block]
set moved 0
set resized 0
set removed 0
dict for {name state} [dict get $before inst] {
    if {![dict exists $after inst $name]} {
        incr removed
        puts "spares: removed $name"
    } elseif {[lindex [dict get $after inst $name] 0] ne [lindex $state 0]} {
        incr resized
        puts "spares: resized $name"
    } elseif {[lrange [dict get $after inst $name] 1 end] ne [lrange $state 1 end]} {
        incr moved
        puts "spares: moved $name"
    }
}
if {$moved || $removed || $resized} { error "spares: $moved start cells moved, $removed removed, $resized resized" }
set added [expr {[dict size [dict get $after inst]] - [dict size [dict get $before inst]]}]
set area 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set area [expr {double($area) / $units / $units}]

# only the tie nets are new, and no start net changed
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before net $name]} {
        if {[dict get $before net $name] ne [dict get $after net $name]} { error "spares: start net $name changed" }
        continue
    }
    lappend touched $name
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/6_eco2_grt.odb

estimate_parasitics -global_routing
read_block_sdc
record_routed_stage 6_eco2_grt
puts [format "spares: %d clusters, %d cells, %.1f um2, %d tie nets" $clusters $added $area [llength $touched]]

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco2_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

file copy -force $::env(ECO_START_DIR)/scan_order.txt $::env(RESULTS_DIR)/scan_order.txt

set report [open $::env(REPORTS_DIR)/6_eco2_changes.txt w]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted [llength $touched]"
puts $report "spare_clusters $clusters"
puts $report [format "spare_area_um2 %.1f" $area]
puts $report "scan_chains unchanged"
close $report

extract_corner_parasitics $::env(RESULTS_DIR)/6_eco2
read_block_sdc
record_routed_stage 6_eco2
