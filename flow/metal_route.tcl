# A scratch session from the patched DEF: every net outside the patch is held as special wiring, so that the router
# sees it only as an obstacle, and the patch's nets are routed on Metal1 to Metal3. A net that only gained a pin
# keeps its wiring as special wiring of its own and is routed from the new pin to its nearest old pin only. Wires
# run on Metal2 and Metal3, as the flow's own routes do, and reach the Metal1 pins through Via1.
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

# A held net's wires become special wires; those over the pin that a branch starts from are left out, so that the
# router can reach that pin, and the old wiring keeps them in the spliced DEF.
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
            if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} continue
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

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $branches $name]} {
        lassign [dict get $branches $name] new_inst new_pin old_inst old_pin
        set clear {}
        foreach iterm [$net getITerms] {
            set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            if {$pin eq [list $old_inst $old_pin]} {
                set box [$iterm getBBox]
                set clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {$pin ni [list [list $new_inst $new_pin] [list $old_inst $old_pin]]} { $iterm disconnect }
        }
        hold_wiring $net $clear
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
