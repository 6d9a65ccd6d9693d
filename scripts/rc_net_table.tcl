# one line a routed net: length and vias by layer from its wire, extracted capacitance by layer from its
# segments (one segment a shape, as extracted with -max_res 0), and its total resistance
proc write_net_table {path} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    set cuts {Via1 Via2 Via3 Via4 TopVia1}
    set decoder [odb::dbWireDecoder]
    set channel [open $path w]
    puts $channel [join [concat net type [lmap layer $layers { string cat length_$layer }] \
        [lmap cut $cuts { string cat vias_$cut }] [lmap layer $layers { string cat cap_$layer }] \
        cap_vias cap_total res_total] \t]
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach name [concat $layers $cuts vias] {
            set length($name) 0
            set count($name) 0
            set cap($name) 0.0
        }

        # wire paths
        $decoder begin $wire
        set last {}
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            switch -- $op \
                $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - \
                $::odb::dbWireDecoder_VWIRE { set last {} } \
                $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
                    set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                    set layer [[$decoder getLayer] getName]
                    if {$last ne {} && [info exists length($layer)]} {
                        incr length($layer) [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    }
                    set last $point
                } \
                $::odb::dbWireDecoder_TECH_VIA - $::odb::dbWireDecoder_VIA {
                    set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                    set cut [[[$via getBottomLayer] getUpperLayer] getName]
                    if {[info exists count($cut)]} { incr count($cut) }
                }
        }

        # extracted segments
        set resistance 0.0
        foreach segment [$net getRSegs] {
            set shape [$wire getShape [$segment getShapeId]]
            set segment_cap [$segment getCapacitance 0 1.0]
            set resistance [expr {$resistance + [$segment getResistance]}]
            set layer vias
            if {![$shape isVia]} { set layer [[$shape getTechLayer] getName] }
            if {[info exists cap($layer)]} { set cap($layer) [expr {$cap($layer) + $segment_cap}] }
        }

        set total 0.0
        foreach name [concat $layers vias] { set total [expr {$total + $cap($name)}] }
        set row [list [$net getName] $type]
        foreach layer $layers { lappend row [format %.3f [expr {double($length($layer)) / $units}]] }
        foreach cut $cuts { lappend row $count($cut) }
        foreach name [concat $layers vias] { lappend row [format %.6g $cap($name)] }
        lappend row [format %.6g $total] [format %.6g $resistance]
        puts $channel [join $row \t]
    }
    close $channel
}
