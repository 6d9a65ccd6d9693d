# A scratch session from the patched DEF: every net outside the patch is held as special wiring, so that the router
# sees it only as an obstacle, and the patch's nets are routed on Metal1 to Metal3. A net that only gained a pin
# keeps its wiring as special wiring of its own and is routed from the new pin to its nearest via only. Wires run
# on Metal2 and Metal3, as the flow's own routes do, and reach the Metal1 pins through Via1.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(METAL_ECO_PATCHED_DEF)
set block [ord::get_db_block]

set routed {}
set branches {}
set channel [open $::env(METAL_ECO_ROUTES)]
while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    dict set routed [lindex $fields 1] 1
    if {[lindex $fields 0] eq "grow"} { dict set branches [lindex $fields 1] [lrange $fields 2 end] }
}
close $channel

# A held net's wires become special wires. The via of a branch's landing and the shapes within it are left out, so
# that the router can reach it, and the old wiring keeps them in the spliced DEF; the wires that run through it stay,
# so that the branch keeps its distance from them (a branch beside an old wire of its own net broke Metal2's notch
# rule).
proc hold_wiring {net {clear {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[llength $clear]} {
            lassign $clear x0 y0 x1 y1
            if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} continue
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} continue
            }
        }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# The via of a net's wiring, landing on Metal2 or Metal3, nearest to a point: a branch ends on it.
proc nearest_via {wire point} {
    set best {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set top [$via getTopLayer]
        if {[$top getName] ni {Metal2 Metal3}} continue
        lassign [$shape getViaXY] x y
        set gap [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best ne "" && $gap >= [lindex $best 0]} continue
        set box {}
        foreach part [$via getBoxes] {
            if {[$part getTechLayer] eq $top} {
                set box [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] \
                    [expr {$y + [$part yMax]}]]
            }
        }
        set best [list $gap $top $box]
    }
    return $best
}

set held 0
set branch 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $branches $name]} {
        # The branch runs from the new pin to a block pin laid on the old wiring's nearest via, which the held
        # wiring leaves clear, so that it ends on that via's landing and no second via meets an old pin.
        lassign [dict get $branches $name] new_inst new_pin
        set target [$block findInst $new_inst]
        set box [$target getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lassign [nearest_via [$net getWire] $point] gap layer landing
        if {$landing eq ""} { error "metal route: $name has no via on Metal2 or Metal3" }
        foreach iterm [$net getITerms] {
            if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ne [list $new_inst $new_pin]} {
                $iterm disconnect
            }
        }
        set bterm [odb::dbBTerm_create $net metal_branch_[incr branch]]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$landing
        $bpin setPlacementStatus PLACED
        hold_wiring $net $landing
    } elseif {![dict exists $routed $name]} {
        hold_wiring $net
        $net setSpecial
        incr held
    }
}
puts "metal route: $held nets held, [dict size $routed] routed, [dict size $branches] of them as branches"

set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 -output_drc $::env(METAL_ECO_DRC) \
    -or_seed $::env(OR_SEED) -verbose 1
# only the patch's nets are taken from this session, and held wiring cannot be written as special paths
foreach net [$block getNets] {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $::env(METAL_ECO_ROUTED_DEF)
