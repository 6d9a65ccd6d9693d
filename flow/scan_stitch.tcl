# four scan chains stitched by location after the first global placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# the port behind a clock pin, through buffers and clock gates; a gated clock belongs to its master
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
            sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
            default { return "" }
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# position on a Hilbert curve of 1024 x 1024 cells over the core, from its north-west corner to its north-east
proc curve_index {point} {
    set core [[ord::get_db_block] getCoreArea]
    set size 1024
    set x [expr {min($size - 1, max(0, ([lindex $point 0] - [$core xMin]) * $size / [$core dx]))}]
    set y [expr {min($size - 1, max(0, ([$core yMax] - [lindex $point 1]) * $size / [$core dy]))}]
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set low [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $low)}]
        if {!$low} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc curve_order {insts} {
    set keyed [lmap inst $insts { list [curve_index [centre $inst]] $inst }]
    lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__q"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master name location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[[$inst findITerm SCE] getNet] ne [$block findNet scan_en]} {
        utl::error FLW 921 "[$inst getName]: SCE is not on scan_en"
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk_core clk_ctrl}} { utl::error FLW 922 "[$inst getName]: clock from '$root'" }
    dict lappend flops $root $inst
}
if {[dict size $flops] != 2} {
    utl::error FLW 928 "scan flops on [dict size $flops] clocks, expected clk_core and clk_ctrl"
}
set total [expr {[llength [dict get $flops clk_core]] + [llength [dict get $flops clk_ctrl]]}]

# reset synchronisers: the first stage is the flop behind a reset port, the second the flop behind the first.
# Each second stage is stitched straight after its first, so that a first stage feeds only its second and
# never ends a chain.
set follower {}
foreach bterm [$block getBTerms] {
    if {![string match rst_* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    set firsts {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $pin eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$pin eq "D" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
                lappend firsts $inst
            }
        }
    }
    if {[llength $firsts] != 1} { utl::error FLW 923 "[$bterm getName] reaches [llength $firsts] flops" }
    set first [lindex $firsts 0]
    set seconds [lmap iterm [[output_net $first] getITerms] {
        if {[[$iterm getMTerm] getName] ne "D"} continue
        $iterm getInst
    }]
    if {[llength $seconds] != 1} { utl::error FLW 924 "[$first getName] feeds [llength $seconds] flops" }
    dict set follower $first [lindex $seconds 0]
}

proc with_followers {order follower} {
    set seconds [dict values $follower]
    set result {}
    foreach inst $order {
        if {$inst in $seconds} continue
        lappend result $inst
        if {[dict exists $follower $inst]} { lappend result [dict get $follower $inst] }
    }
    return $result
}

# equal lengths, the longer chains first
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# clk_ctrl registers head the chain whose core part begins nearest them, behind a lockup latch
set core_order [with_followers [curve_order [dict get $flops clk_core]] $follower]
set ctrl_raw [curve_order [dict get $flops clk_ctrl]]
set ctrl_count [llength $ctrl_raw]
set ctrl_centre [list 0 0]
foreach inst $ctrl_raw {
    lassign [centre $inst] x y
    lset ctrl_centre 0 [expr {[lindex $ctrl_centre 0] + $x / $ctrl_count}]
    lset ctrl_centre 1 [expr {[lindex $ctrl_centre 1] + $y / $ctrl_count}]
}
set ctrl_chain 0
set best Inf
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set gap [distance $ctrl_centre [centre [lindex $core_order $start]]]
    if {$gap < $best} {
        set best $gap
        set ctrl_chain $chain
    }
    incr start [lindex $lengths $chain]
}
lset lengths $ctrl_chain [expr {[lindex $lengths $ctrl_chain] - $ctrl_count}]

# a synchroniser pair cut by a chain boundary moves up one place
set firsts [dict keys $follower]
set start 0
foreach length [lrange $lengths 0 end-1] {
    incr start $length
    if {[lindex $core_order [expr {$start - 1}]] in $firsts} {
        set core_order [lreplace $core_order [expr {$start - 2}] $start \
            {*}[lrange $core_order [expr {$start - 1}] $start] [lindex $core_order [expr {$start - 2}]]]
    }
}

proc pair_off_head {members firsts} {
    if {[lindex $members 0] in $firsts} {
        return [concat [list [lindex $members 2]] [lrange $members 0 1] [lrange $members 3 end]]
    }
    return $members
}

set chains {}
set start 0
foreach length $lengths {
    lappend chains [pair_off_head [lrange $core_order $start [expr {$start + $length - 1}]] $firsts]
    incr start $length
}

# scan_out is also seen in functional operation, so each chain ends on the nearest register with a reset
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    expr {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

set paired [concat $firsts [dict values $follower]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        if {$inst ni $paired && [has_reset $inst]} break
    }
    if {$index < 0} { utl::error FLW 927 "chain $chain has no register with a reset" }
    lset chains $chain [concat [lreplace $members $index $index] [list $inst]]
}

# the clk_ctrl part runs towards the head of the core part
set core_head [centre [lindex $chains $ctrl_chain 0]]
if {[distance [centre [lindex $ctrl_raw 0]] $core_head] < [distance [centre [lindex $ctrl_raw end]] $core_head]} {
    set ctrl_raw [lreverse $ctrl_raw]
}
set ctrl_order [pair_off_head [with_followers $ctrl_raw $follower] $firsts]

# windowed 2-opt: a stretch of up to 20 registers is reversed where that shortens the path; the ends and the
# synchroniser pairs stay in place
proc shorten {members paired} {
    set points [lmap inst $members { centre $inst }]
    set count [llength $members]
    for {set pass 0} {$pass < 3} {incr pass} {
        set changed 0
        for {set i 0} {$i < $count - 2} {incr i} {
            lassign [lindex $points $i] ax ay
            lassign [lindex $points [expr {$i + 1}]] bx by
            set last [expr {min($i + 20, $count - 2)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                lassign [lindex $points $j] cx cy
                lassign [lindex $points [expr {$j + 1}]] dx dy
                set before [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)}]
                set after [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)}]
                if {$after >= $before} continue
                set stretch [lrange $members [expr {$i + 1}] $j]
                set held 0
                foreach inst $stretch { if {$inst in $paired} { set held 1 } }
                if {$held} continue
                set members [lreplace $members [expr {$i + 1}] $j {*}[lreverse $stretch]]
                set points [lreplace $points [expr {$i + 1}] $j {*}[lreverse [lrange $points [expr {$i + 1}] $j]]]
                lassign [lindex $points [expr {$i + 1}]] bx by
                incr changed
            }
        }
        if {!$changed} break
    }
    return $members
}

set chains [lmap members $chains { shorten $members $paired }]
set ctrl_order [shorten $ctrl_order $paired]

# scan data from the previous element, the first from scan_in
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set listing [open $::env(RESULTS_DIR)/scan_order.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set previous_place [centre [lindex [expr {$chain == $ctrl_chain ? $ctrl_order : $members}] 0]]

    # every port that switches has a buffer of its own, which no later repair may count on
    set port [$block findBTerm "scan_in\[$chain\]"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set inset [expr {round(10 * $units)}]
    set pin_place [list \
        [expr {max([$core xMin], min(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMax] - $inset))}] \
        [expr {max([$core yMin], min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax] - $inset))}]]
    set input_buffer [new_cell sg13g2_buf_2 "scan_in_buffer_$chain" $pin_place]
    [$input_buffer findITerm A] connect [$port getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input_buffer findITerm X] connect $previous
    $input_buffer setDoNotTouch 1
    set wire 0
    set lockup ""

    if {$chain == $ctrl_chain} {
        foreach inst $ctrl_order {
            [$inst findITerm SCD] disconnect
            [$inst findITerm SCD] connect $previous
            set wire [expr {$wire + [distance $previous_place [centre $inst]]}]
            set previous [output_net $inst]
            set previous_place [centre $inst]
            puts $listing "$chain [$inst getName]"
        }

        # the latch opens while the clk_ctrl register's clock is low, so the next clk_core edge takes the old bit
        set last [lindex $ctrl_order end]
        set place [centre [lindex $members 0]]
        set location [list [expr {([lindex $previous_place 0] + [lindex $place 0]) / 2}] \
            [expr {([lindex $previous_place 1] + [lindex $place 1]) / 2}]]
        set lockup "scan_lockup_$chain"
        set latch [new_cell sg13g2_dllrq_1 $lockup $location]
        set tie [new_cell sg13g2_tiehi "${lockup}_tie" $location]
        set tie_net [odb::dbNet_create $block "${lockup}_reset_b"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "${lockup}_q"]
        [$latch findITerm Q] connect $previous
        puts $listing "$chain $lockup latch"
    }

    foreach inst $members {
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous
        set wire [expr {$wire + [distance $previous_place [centre $inst]]}]
        set previous [output_net $inst]
        set previous_place [centre $inst]
        puts $listing "$chain [$inst getName]"
    }

    # scan_out loses its tie and is driven from the last register
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            utl::error FLW 926 "scan_out\[$chain\] is driven by [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    set driver [new_cell sg13g2_buf_2 "scan_out_buffer_$chain" [centre [lindex $members end]]]
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $port_net

    set length [expr {[llength $members] + ($chain == $ctrl_chain ? [llength $ctrl_order] : 0)}]
    set line [format "chain %d: %5d flops, %4d on clk_ctrl, lockup %-14s wire %8.0f um, first %s, last %s" \
        $chain $length [expr {$chain == $ctrl_chain ? [llength $ctrl_order] : 0}] \
        [expr {$lockup eq "" ? "none" : $lockup}] [expr {double($wire) / $units}] \
        [[expr {$chain == $ctrl_chain ? [lindex $ctrl_order 0] : [lindex $members 0]}] getName] \
        [[lindex $members end] getName]]
    puts $report $line
    puts "scan: $line"
}
close $report
close $listing

# the buffers, lockup latch and tie cells added here get their supplies
global_connect
