source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] layout_state.tcl]

# the spare-cell design's final database, copied in by make once its DEF hash was checked; fill stays
load_design 6_start.odb 6_start.sdc
read_block_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set fanout_limit 8

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "metal eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "metal eco: no net $name" }
    return $net
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} { error "metal eco: net [$net getName] has no driver" }
    return [$iterm getInst]
}

proc loads {net} {
    return [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
}

# a spare pin leaves its tie for a net of the design, an own tie or a new net
proc connect {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        lappend ::new_nets $net_name
    }
    $iterm connect $net
}

proc own_tie {inst level} {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    return spare_${cluster}_$level
}

# The nets of a tree below a root net, through its buffers; a clock tree stops at its clock gates, whose own trees
# are other nets than the root's.
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[find_net [lindex $nets $index]] getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal] || ![regexp {^sg13g2_buf_} $master]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [$output getName] ni $nets} { lappend nets [$output getName] }
        }
    }
    return $nets
}

# the root of a register pin's tree, up through buffers
proc tree_root {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    while {1} {
        set source [$net getFirstOutput]
        if {$source eq "NULL"} { return [$net getName] }
        set cell [$source getInst]
        if {![regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} { return [$net getName] }
        set net [[$cell findITerm A] getNet]
    }
}

# the nearest driver of a tree that drives fewer loads than the Liberty fanout limit
# a clock leaf drives registers and gates only, no buffer of the tree
proc is_leaf {name} {
    foreach iterm [[find_net $name] getITerms] {
        if {![$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

proc tree_leaf {root point {leaves_only 0}} {
    set best {}
    foreach name [tree_nets $root] {
        set net [find_net $name]
        if {[loads $net] >= $::fanout_limit} continue
        if {$leaves_only && ![is_leaf $name]} continue
        set source [$net getFirstOutput]
        if {$source eq "NULL"} continue
        set gap [distance [centre [$source getInst]] $point]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $name] }
    }
    if {$best eq ""} { error "metal eco: no driver of $root with fewer than $::fanout_limit loads" }
    puts [format "metal eco: leaf %s of %s, %d loads, %.1f um away" [lindex $best 1] $root \
        [loads [find_net [lindex $best 1]]] [expr {double([lindex $best 0]) / $::units}]]
    return [lindex $best 1]
}

# The layers of a net's wiring; a net that the patch routes again must have none above Via2.
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $layers }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set name [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        if {$name ni $layers} { lappend layers $name }
    }
    return [lsort $layers]
}
set lower_layers {Metal1 Metal2 Metal3 Metal1/Metal2 Metal2/Metal3}

# Spares with a pin under another net's Metal1 or Metal2 wiring. The patch's route holds every wire that it does
# not change, so the router finds no way into such a pin.
proc covered_spares {} {
    if {[info exists ::covered]} { return $::covered }
    set size [expr {20 * $::units}]
    set pins {}
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set transform [$inst getTransform]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                    $transform apply $box
                    set pin [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    for {set x [expr {[$box xMin] / $size}]} {$x <= [$box xMax] / $size} {incr x} {
                        for {set y [expr {[$box yMin] / $size}]} {$y <= [$box yMax] / $size} {incr y} {
                            dict lappend pins $x,$y $pin
                        }
                    }
                }
            }
        }
    }
    set ::covered {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set own [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            for {set x [expr {$x0 / $size}]} {$x <= $x1 / $size} {incr x} {
                for {set y [expr {$y0 / $size}]} {$y <= $y1 / $size} {incr y} {
                    if {![dict exists $pins $x,$y]} continue
                    foreach pin [dict get $pins $x,$y] {
                        lassign $pin name px0 py0 px1 py1
                        if {$px0 < $x1 && $px1 > $x0 && $py0 < $y1 && $py1 > $y0 && $name ni $own} {
                            dict set ::covered $name 1
                        }
                    }
                }
            }
        }
    }
    puts "metal eco: [dict size $::covered] spares have a pin under another net's Metal1 or Metal2 wiring"
    return $::covered
}

# Unused spares of a master. Only a cluster whose tie nets lie on Metal1 to Metal3 gives one, since those nets are
# routed again when a spare leaves them, and only a spare whose pins no other net's wiring covers.
set used {}
proc usable_spares {master} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master || $name in $::used} continue
        if {[dict exists [covered_spares] $name]} continue
        set upper 0
        foreach level {low high} {
            foreach layer [wire_layers [find_net [own_tie $inst $level]]] {
                if {$layer ni $::lower_layers} { set upper 1 }
            }
        }
        if {!$upper} { lappend found $inst }
    }
    return $found
}

proc use_spare {inst gap} {
    lappend ::used [$inst getName]
    puts [format "metal eco: %s, %.1f um from its point" [$inst getName] [expr {double($gap) / $::units}]]
    return $inst
}

# the usable spare whose centre is nearest to a point
proc take_spare {master point} {
    set best {}
    foreach inst [usable_spares $master] {
        set gap [distance [centre $inst] $point]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst] }
    }
    if {$best eq ""} { error "metal eco: no spare $master left" }
    return [use_spare [lindex $best 1] [lindex $best 0]]
}

# The usable spare nearest to a net's wiring, for a spare that takes an input from that net: the branch runs from
# the nearest via of the old wiring, so a spare near the driver can still lie far from the wire.
proc take_spare_beside {master net} {
    set points {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} { lappend points [$shape getViaXY] }
        }
    }
    if {![llength $points]} { set points [list [centre [driver $net]]] }
    set best {}
    foreach inst [usable_spares $master] {
        set here [centre $inst]
        set gap [tcl::mathfunc::min {*}[lmap point $points { distance $point $here }]]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst] }
    }
    if {$best eq ""} { error "metal eco: no spare $master left" }
    return [use_spare [lindex $best 1] [lindex $best 0]]
}

# The spare flop for a register: the one with the least distance to its point plus the distance to its nearest
# clock leaf of the reference register's clock with room for a load, since that branch is the longest new wire.
proc take_spare_flop {point reference} {
    set leaves {}
    foreach name [tree_nets [tree_root [find_inst $reference] CLK]] {
        if {[is_leaf $name] && [loads [find_net $name]] < $::fanout_limit} {
            lappend leaves [centre [[[find_net $name] getFirstOutput] getInst]]
        }
    }
    set best {}
    foreach inst [usable_spares sg13g2_sdfrbpq_1] {
        set here [centre $inst]
        set reach [tcl::mathfunc::min {*}[lmap leaf $leaves { distance $leaf $here }]]
        set gap [expr {[distance $here $point] + $reach}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst] }
    }
    if {$best eq ""} { error "metal eco: no spare flop left" }
    return [use_spare [lindex $best 1] [lindex $best 0]]
}

# A used spare flop joins the nearest chain at the link nearest to it whose scan net the patch may route again.
proc join_chain {flop scan_out} {
    set order {}
    set channel [open $::env(ECO_START_DIR)/scan_order.txt]
    while {[gets $channel line] >= 0} { lappend order $line }
    close $channel
    set point [centre $flop]
    set best {}
    foreach line $order {
        regexp {^(\S+)\s+(\S+)\s*(\S*)} $line -> chain name kind
        if {$kind ne ""} continue
        set gap [distance [centre [find_inst $name]] $point]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $chain] }
    }
    set chain [lindex $best 1]
    set best {}
    for {set index 1} {$index < [llength $order]} {incr index} {
        regexp {^(\S+)\s+(\S+)\s*(\S*)} [lindex $order $index] -> next_chain next_name kind
        if {$next_chain ne $chain || $kind ne ""} continue
        set next [find_inst $next_name]
        set link [[$next findITerm SCD] getNet]
        set layers [wire_layers $link]
        if {[llength [lmap layer $layers { if {$layer in $::lower_layers} continue; set layer }]]} continue
        set gap [expr {[distance [centre $next] $point] + [distance [centre [driver $link]] $point]}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $index $next $link] }
    }
    if {$best eq ""} { error "metal eco: no link of chain $chain to join" }
    lassign $best gap index next link
    puts [format "metal eco: %s joins chain %s before %s, link %s" [$flop getName] $chain [$next getName] \
        [$link getName]]
    connect $flop SCD [$link getName]
    connect $next SCD $scan_out
    set order [linsert $order $index [list $chain [$flop getName]]]
    set channel [open $::env(RESULTS_DIR)/scan_order.txt w]
    puts -nonewline $channel [join $order \n]\n
    close $channel
}

# A used spare flop on the clock, reset and scan enable of a register of the same domain, and on a chain, whose
# next register takes its scan data from scan_out.
proc hook_flop {flop reference scan_out} {
    set point [centre $flop]
    set reference [find_inst $reference]
    foreach pin {CLK RESET_B SCE} {
        set root [expr {$pin eq "SCE" ? "scan_en" : [tree_root $reference $pin]}]
        connect $flop $pin [tree_leaf $root $point [expr {$pin eq "CLK"}]]
    }
    join_chain $flop $scan_out
}

set before [layout_state $block]
set new_nets {}
source $::env(METAL_ECO_PATCH)

# A net that only gained a pin and has wiring above Via2 keeps its wires and gets a branch from the new pin to its
# nearest old one; every other changed net is routed again, which the lower layers must be able to carry. A branch
# on a tie net, which lies on the lower layers, left partial parasitics at sign-off, so such a net is routed whole.
set after [layout_state $block]
set routes [open $::env(RESULTS_DIR)/metal_routes.txt w]
set rerouted 0
dict for {name pins} [dict get $after net] {
    if {![dict exists $before net $name]} {
        puts $routes "route $name"
        incr rerouted
        continue
    }
    set old [dict get $before net $name]
    if {$old eq $pins} continue
    incr rerouted
    set net [find_net $name]
    set gained [lmap pin $pins { if {$pin in $old} continue; set pin }]
    set lost [lmap pin $old { if {$pin in $pins} continue; set pin }]
    set upper [lmap layer [wire_layers $net] { if {$layer in $lower_layers} continue; set layer }]
    if {![llength $lost] && [llength $gained] == 1 && [llength $upper]} {
        lassign [lindex $gained 0] inst_name pin_name
        set point [centre [find_inst $inst_name]]
        set best {}
        foreach pin $old {
            set gap [distance [centre [find_inst [lindex $pin 0]]] $point]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $pin] }
        }
        puts $routes [join [list grow $name $inst_name $pin_name {*}[lindex $best 1]] " "]
        continue
    }
    if {[llength $upper]} { puts "metal eco: $name is routed again and loses its wiring on $upper" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $routes "route $name"
}
close $routes

# the patch must change no cell
set moved 0
dict for {name state} [dict get $before inst] {
    if {![dict exists $after inst $name] || [dict get $after inst $name] ne $state} { incr moved }
}
set added [expr {[dict size [dict get $after inst]] - [dict size [dict get $before inst]]}]
if {$moved || $added} { error "metal eco: $added cells added, $moved changed" }

write_def $::env(RESULTS_DIR)/6_eco3_patched.def

# The global-route database of the patched netlist, whose estimate the RC correlation compares with extraction.
# The incremental global router drops the wires of every net whose pins change, so it runs only once the patched
# DEF is written.
global_route
orfs_write_db $::env(RESULTS_DIR)/6_eco3_grt.odb
estimate_parasitics -global_routing
read_block_sdc
record_routed_stage 6_eco3_grt
set report [open $::env(REPORTS_DIR)/6_eco3_changes.txt w]
puts $report "cells_added 0"
puts $report "cells_removed 0"
puts $report "cells_resized 0"
puts $report "cells_moved 0"
puts $report "spares_used [llength $used]"
set channel [open $::env(RESULTS_DIR)/spares_used.txt w]
puts $channel [join $used \n]
close $channel
puts $report "nets_rerouted $rerouted"
puts $report "nets_new [llength $new_nets]"
close $report
