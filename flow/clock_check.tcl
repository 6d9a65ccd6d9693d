# Every clock net is driven by a port or a listed clock cell, reaches only clock cells and clock pins, and has at
# most CTS_CLUSTER_SIZE loads. The walk starts at the clock sources and goes through the listed cells.
set block [ord::get_db_block]
set limit $::env(CLOCK_FANOUT)
set faults {}
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set seen {}
set clock_pin {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            if {$master ni $::env(CLOCK_CELLS)} { lappend faults "[$net getName] is driven by $master" }
            continue
        }
        incr loads
        if {$master in $::env(CLOCK_CELLS)} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
            continue
        }
        set key $master/[[$iterm getMTerm] getName]
        if {![dict exists $clock_pin $key]} {
            dict set clock_pin $key [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]
        }
        if {![dict get $clock_pin $key]} { lappend faults "[$net getName] reaches [$inst getName] ($master), not a clock pin" }
    }
    if {$loads > $limit} { lappend faults "[$net getName] has $loads loads" }
}
puts "clock check: [dict size $seen] clock nets, [llength $faults] faults"
if {[llength $faults]} {
    utl::error FLW 921 "clock network: [join [lrange $faults 0 9] {; }]"
}
