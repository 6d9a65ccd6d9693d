# worst setup paths by class and the SRAM read-data nets of a placed block, at the slow corner
# 'make path-classes' runs it in the flow on PATH_CLASSES_ODB with its SDC; it writes PATH_CLASSES_FILE
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATH_CLASSES_ODB) $::env(PATH_CLASSES_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set read_net_limit $::env(READ_NET_LIMIT_UM)

proc pin_location {pin} {
    global block units
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc path_class {start end} {
    set from [get_full_name $start]
    set to [get_full_name $end]
    if {[get_property $start is_port] || [get_property $end is_port]} { return "port" }
    if {[string match "*u_macro/*" $from]} { return "SRAM read" }
    if {[string match "*u_macro/*" $to]} { return "SRAM input" }
    regexp {g_engine\[(\d)\]} $from -> from_engine
    regexp {g_engine\[(\d)\]} $to -> to_engine
    if {[info exists from_engine] && [info exists to_engine]} {
        return [expr {$from_engine == $to_engine ? "engine recursion" : "between engines"}]
    }
    if {[string match "u_decoder.u_ext_store.*" $from] && [info exists to_engine]} { return "bank read data to engine" }
    if {[info exists from_engine] && [string match "u_decoder.u_ext_store.*" $to]} { return "engine to bank" }
    if {[string match "u_decoder.*" $from] && [string match "u_decoder.u_ext_store.*" $to]} { return "bank multiplexing" }
    if {[string match "u_cw_buffer.*" $from] && [info exists to_engine]} { return "codeword buffer to engine" }
    if {[string match "u_slot_tracker.*" $from] && [string match "u_slot_tracker.*" $to]} { return "slot tracker" }
    return "other"
}

set classes {}
set channel [open $::env(PATH_CLASSES_FILE) w]
puts $channel [join {class endpoints worst_ns start end distance_um} \t]
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack eq "INF"} continue
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end]
    dict incr count $class
    if {[dict exists $classes $class]} continue
    lassign [pin_location $start] x0 y0
    lassign [pin_location $end] x1 y1
    dict set classes $class [list $slack [get_full_name $start] [get_full_name $end] \
        [format %.0f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
}
dict for {class fields} $classes {
    lassign $fields slack from to distance
    puts $channel [join [list $class [dict get $count $class] [format %.3f $slack] $from $to $distance] \t]
}

# read data: every A_DOUT net stays within READ_NET_LIMIT_UM with one load, for the pin's load limit, and a
# register that captures a pin straight stands within that distance too
# buffers and inverters leave a capture straight; any other cell makes it a multiplexed one
proc capture_registers {net} {
    set found {}
    set seen {}
    set front [list [list $net 0]]
    for {set step 0} {$step < 12 && [llength $front]} {incr step} {
        set next {}
        foreach entry $front {
            lassign $entry wire depth
            foreach iterm [$wire getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] getType] eq "BLOCK"} continue
                if {[regexp {^sg13g2_s?df} $master]} {
                    lappend found [list $inst $depth]
                    continue
                }
                if {[lsearch -exact $seen $inst] >= 0} continue
                lappend seen $inst
                set logic [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] ? 0 : 1}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$depth + $logic}]]
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

set misses 0
puts $channel [join {macro outputs longest_net_um farthest_register_um straight_captures farthest_straight_um} \t]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set outputs 0
    set longest 0.0
    set farthest 0.0
    set straight 0
    set farthest_straight 0.0
    foreach iterm [$inst getITerms] {
        if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set box [$net getTermBBox]
        set length [expr {([$box dx] + [$box dy]) / double($units)}]
        set loads [expr {[llength [$net getITerms]] - 1}]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set registers [capture_registers $net]
        incr outputs
        set longest [expr {max($longest, $length)}]
        if {$length > $read_net_limit || $loads != 1 || ![llength $registers]} {
            incr misses
            puts $channel [format "read data %s/%s: net %.0f um, %d loads, %d registers" \
                [$inst getName] [[$iterm getMTerm] getName] $length $loads [llength $registers]]
        }
        foreach entry $registers {
            lassign $entry register depth
            lassign [$register getLocation] rx ry
            set distance [expr {(abs($rx - $x) + abs($ry - $y)) / $units}]
            set farthest [expr {max($farthest, $distance)}]
            if {$depth == 0} {
                incr straight
                set farthest_straight [expr {max($farthest_straight, $distance)}]
                if {$distance > $read_net_limit} {
                    incr misses
                    puts $channel [format "read data %s/%s: register %s %.0f um away" \
                        [$inst getName] [[$iterm getMTerm] getName] [$register getName] $distance]
                }
            }
        }
    }
    puts $channel [join [list [$inst getName] $outputs [format %.0f $longest] [format %.0f $farthest] $straight \
        [format %.0f $farthest_straight]] \t]
}
puts $channel "read data: $misses misses against $read_net_limit um"
close $channel
