# Registers that capture paths from an input port with a late input delay are held at that port during global
# placement. The frame reassembler's counters and state capture frm_tready, whose input delay leaves three fifths
# of the period, through a 16-bit carry chain. Left to the placer they follow their other nets into the west
# column, up to 2.3 mm from the port, so that the wire lies inside the port's path. They move freely again for
# legalisation and repair. PORT_REGISTER_INPUTS names the ports and PORT_REGISTER_SCOPE the registers that may be
# held (a pattern of instance names); a register outside it, such as a status read, stays free.

# the registers whose D a port reaches through combinational cells
proc port_captures {bterm} {
    set registers {}
    set seen {}
    set front [list [$bterm getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master getType] eq "BLOCK"} {
                if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $registers $inst] < 0} { lappend registers $inst }
                continue
            }
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
            }
        }
    }
    return $registers
}

# Each port's registers stand on one point and the gates between them and the port are free, so that the placer
# draws the carry chain around them. The point lies 45 um inside the core, about the radius of that cluster
# (some 6,000 um2): next to the core's edge the placer pushed the gates past it.
proc hold_port_registers {} {
    set ::port_registers {}
    if {![info exists ::env(PORT_REGISTER_INPUTS)] || $::env(PORT_REGISTER_INPUTS) eq ""} return
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inset [expr {45 * [$block getDbUnitsPerMicron]}]
    foreach port $::env(PORT_REGISTER_INPUTS) {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { utl::error FLW 931 "no port $port for PORT_REGISTER_INPUTS" }
        set box [$bterm getBBox]
        set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
        set held 0
        foreach inst [port_captures $bterm] {
            if {![string match $::env(PORT_REGISTER_SCOPE) [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend ::port_registers $inst
            incr held
        }
        if {!$held} { utl::error FLW 932 "no register in PORT_REGISTER_SCOPE captures $port" }
        puts "port registers: $held held beside $port"
    }
}

# Released, each register moves from the point to the middle of the cells on its D and Q nets, so that
# legalisation takes it from beside its own bit of the chain, not from a pile of all of them.
proc release_port_registers {} {
    if {![info exists ::port_registers]} return
    foreach inst $::port_registers {
        set x 0
        set y 0
        set count 0
        foreach pin {D Q} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [lsearch -exact $::port_registers $cell] >= 0} continue
                lassign [$cell getLocation] cx cy
                incr x $cx
                incr y $cy
                incr count
            }
        }
        $inst setPlacementStatus PLACED
        if {$count} { $inst setLocation [expr {$x / $count}] [expr {$y / $count}] }
    }
}
