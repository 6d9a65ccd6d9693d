# SRAM read registers and their read-path gates, held at their macros during global placement

# macro output pins ahead of a register, through at most six cells of any kind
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

# Registers that capture SRAM read data, and the gates on the way to them from the macro (the codeword buffer's
# lane multiplexer), are held in front of their macro's pins during global placement. Left to the placer, the
# registers follow their loads toward the engines and the multiplexer's gates follow their select nets, which reach
# every codeword-buffer macro, so that the long wires lie inside the SRAM's read path, which the macro's access time
# already takes most of. They move freely again for legalisation and repair.

# macro output pins that reach a cell's inputs through combinational cells alone, at most depth cells back
proc read_macro_pins {inst depth} {
    if {[info exists ::read_pin_memo($inst)]} { return $::read_pin_memo($inst) }
    set pins {}
    if {$depth > 0} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[[$source getMaster] getType] eq "BLOCK"} {
                lappend pins $driver
            } elseif {![[$source getMaster] isSequential]} {
                lappend pins {*}[read_macro_pins $source [expr {$depth - 1}]]
            }
        }
    }
    set pins [lsort -unique $pins]
    set ::read_pin_memo($inst) $pins
    return $pins
}

# the combinational cells between the macro pins and a register's D, each with the macro pins that reach it
proc read_path_gates {inst} {
    set gates {}
    set front {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} { lappend front [[$iterm getNet] getFirstOutput] }
    }
    while {[llength $front]} {
        set driver [lindex $front 0]
        set front [lrange $front 1 end]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[[$cell getMaster] getType] eq "BLOCK" || [[$cell getMaster] isSequential]} continue
        if {[dict exists $gates $cell]} continue
        set pins [read_macro_pins $cell 6]
        if {![llength $pins]} continue
        dict set gates $cell $pins
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend front [[$iterm getNet] getFirstOutput] }
        }
    }
    return $gates
}

# a point in front of the pin edge of the pins' macro, at their mean x
proc read_hold_point {pins} {
    set block [ord::get_db_block]
    set margin [expr {4 * [$block getDbUnitsPerMicron]}]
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
    return [list $x $y]
}

# each register goes midway between the macro pins that feed it, and each gate midway between those that reach it
proc hold_read_registers {} {
    set ::read_registers {}
    array unset ::read_pin_memo
    if {![info exists ::env(SRAM_READ_REGISTERS)] || $::env(SRAM_READ_REGISTERS) eq ""} return
    set block [ord::get_db_block]
    set held_gates {}
    foreach inst [$block getInsts] {
        set wanted 0
        foreach pattern $::env(SRAM_READ_REGISTERS) {
            if {[string match $pattern [$inst getName]]} { set wanted 1 }
        }
        if {!$wanted} continue
        set pins [read_register_sources $inst]
        if {![llength $pins]} { utl::error FLW 911 "no SRAM output found ahead of [$inst getName]" }
        $inst setLocation {*}[read_hold_point $pins]
        $inst setPlacementStatus FIRM
        lappend ::read_registers $inst
        dict for {gate gate_pins} [read_path_gates $inst] {
            if {[dict exists $held_gates $gate]} continue
            # a gate whose pins lie on two macros stays free
            if {[llength [lsort -unique [lmap pin $gate_pins { [$pin getInst] getName }]]] > 1} continue
            dict set held_gates $gate 1
            $gate setLocation {*}[read_hold_point $gate_pins]
            $gate setPlacementStatus FIRM
            lappend ::read_registers $gate
        }
    }
    if {![llength $::read_registers]} { utl::error FLW 913 "no register matches SRAM_READ_REGISTERS" }
    puts "SRAM read registers: [expr {[llength $::read_registers] - [dict size $held_gates]}] held in front of their\
        macros, with the [dict size $held_gates] gates between them and the macro pins"
}

proc release_read_registers {} {
    if {![info exists ::read_registers]} return
    foreach inst $::read_registers { $inst setPlacementStatus PLACED }
}
