# Registers that capture SRAM read data through a lane multiplexer are held in front of their macro's pins
# during global placement, so that the multiplexer lands between them. Left to the placer they follow their
# loads toward the engines, and the wire then lies inside the SRAM's read path. They move freely again for
# legalisation and repair.
proc read_register_sources {inst} {
    set sources {}
    set seen {}
    set front [list $inst]
    for {set depth 0} {$depth < 6} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {$cell eq $inst && [[$iterm getMTerm] getName] ne "D"} continue
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} continue
                set source [$driver getInst]
                if {[[$source getMaster] getType] eq "BLOCK"} {
                    lappend sources $driver
                } elseif {[lsearch -exact $seen $source] < 0} {
                    lappend seen $source
                    lappend next $source
                }
            }
        }
        set front $next
    }
    return $sources
}

# each register goes midway between the macro pins that feed it, in front of the pin edge
proc hold_read_registers {} {
    set ::read_registers {}
    if {![info exists ::env(SRAM_READ_REGISTERS)] || $::env(SRAM_READ_REGISTERS) eq ""} return
    set block [ord::get_db_block]
    set margin [expr {4 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        set wanted 0
        foreach pattern $::env(SRAM_READ_REGISTERS) {
            if {[string match $pattern [$inst getName]]} { set wanted 1 }
        }
        if {!$wanted} continue
        set pins [read_register_sources $inst]
        if {![llength $pins]} { utl::error FLW 911 "no SRAM output found ahead of [$inst getName]" }
        set macro [[lindex $pins 0] getInst]
        set x 0
        foreach pin $pins {
            set box [$pin getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set x [expr {$x / [llength $pins]}]
        set halo [expr {[[$macro getHalo] yMin] + $margin}]
        if {[$macro getOrient] eq "R0"} {
            set y [expr {[[$macro getBBox] yMin] - $halo}]
        } else {
            set y [expr {[[$macro getBBox] yMax] + $halo}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::read_registers $inst
    }
    if {![llength $::read_registers]} { utl::error FLW 913 "no register matches SRAM_READ_REGISTERS" }
    puts "SRAM read registers: [llength $::read_registers] held in front of their macros"
}

proc release_read_registers {} {
    if {![info exists ::read_registers]} return
    foreach inst $::read_registers { $inst setPlacementStatus PLACED }
}
