source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]
source [file join [file dirname [info script]] test_inputs.tcl]

# the compact derivative's final database, copied in by make once its DEF hash was checked
load_design 6_start.odb 6_start.sdc
read_block_sdc
set block [ord::get_db_block]
set db [ord::get_db]

# every start cell's master, place and orientation, and every net's pins
proc layout_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
        }]]
    }
    return $state
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

proc output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
    }
    error "eco1: [$master getName] has no output"
}

# A new cell goes to the mean of its register's place and its inputs' drivers, the clear's aside, whose tree comes
# later.
proc place_near {inst near} {
    set points [list [[find_inst $near] getLocation]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getName] eq $::eco_clear_net} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![[$driver getInst] isPlaced]} continue
        lappend points [[$driver getInst] getLocation]
    }
    set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
    set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
}

# the edits that scripts/eco_counter_clear.py writes
proc eco_cell {name master_name near output pins} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [find_net $net]
    }
    [$inst findITerm [output_pin $master]] connect [find_net $output]
    place_near $inst $near
    lappend ::eco_cells $inst
}

proc eco_reconnect {name pin net} {
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
}

remove_fillers
set before [layout_state $block]
global_route -start_incremental

set eco_cells {}
source $::env(ECO1_PATCH_TCL)
puts "eco1: [llength $eco_cells] logic cells added, no register"

# The clear has no register, so no clock leaf, reset, scan-enable or chain changes: the ECO writes the start
# database's chain order as its own, for the shift on its final netlist.
file copy -force $::env(ECO1_START_DIR)/scan_order.txt $::env(RESULTS_DIR)/scan_order.txt

# The clear's buffer tree, and buffers wherever the new loads break a limit. Start cells are kept from resizing,
# since a larger cell in a locked row would overlap its neighbour.
foreach inst [$block getInsts] {
    if {[dict exists $before inst [$inst getName]]} { $inst setDoNotTouch 1 }
}
free_scan_enable 1
repair_design_helper
free_scan_enable 0
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# only new cells move: every start cell is locked while they are legalised
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before inst [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# start cells that moved, changed or went
set after [layout_state $block]
set moved 0
set resized 0
set removed 0
dict for {name state} [dict get $before inst] {
    if {![dict exists $after inst $name]} {
        incr removed
        puts "eco1: removed $name"
    } elseif {[lindex [dict get $after inst $name] 0] ne [lindex $state 0]} {
        incr resized
        puts "eco1: resized $name"
    } elseif {[lrange [dict get $after inst $name] 1 end] ne [lrange $state 1 end]} {
        incr moved
        puts "eco1: moved $name"
    }
}
set added [expr {[dict size [dict get $after inst]] - [dict size [dict get $before inst]] + $removed}]
if {$moved} { error "eco1: $moved start cells moved" }

# nets whose pins changed or moved lose their wires, and are routed again
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before net $name] && [dict get $before net $name] eq [dict get $after net $name]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched $name
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/6_eco1_grt.odb

# the global-route record, which the RC correlation repeats on the written database
estimate_parasitics -global_routing
read_block_sdc
record_routed_stage 6_eco1_grt
puts "eco1: $added cells added, $removed removed, $resized resized, $moved moved, [llength $touched] nets rerouted"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -or_seed $::env(OR_SEED) \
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

# the ECO's own figures
set report [open $::env(REPORTS_DIR)/6_eco1_changes.txt w]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted [llength $touched]"
puts $report "scan_chains unchanged"
close $report

extract_corner_parasitics $::env(RESULTS_DIR)/6_eco1
read_block_sdc
record_routed_stage 6_eco1
