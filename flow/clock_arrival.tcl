# rising-edge clock arrival at pins, midway between early and late, for the tree hooks and the clock report
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# clock pins of a clock's rising-edge registers; clock gates and macros are no registers here
proc register_clock_pins {clock} {
    set pins {}
    set block [ord::get_db_block]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] getType] eq "BLOCK" || [string match "*lgcp*" [[$inst getMaster] getName]]} continue
        lappend pins $pin
    }
    return $pins
}

# clock pins of the SRAMs, found by their Liberty clock attribute; tied pins (A_BIST_CLK) are left out
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set net [$iterm getNet]
            if {$net ne "NULL" && [tied $net]} continue
            lappend pins $iterm
        }
    }
    return $pins
}

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "*tie*" [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return [expr {[$net getSigType] in {POWER GROUND}}]
}

# clock pins of the registers that drive a macro's inputs or take its outputs
proc macro_neighbours {name clock} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
        [get_fanout -from $outputs -endpoints_only -only_cells]]
    set pins {}
    foreach cell [lsort -unique [lmap cell $cells { get_full_name $cell }]] {
        foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_register_clock==1"] {
            if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} { lappend pins $pin }
        }
    }
    return $pins
}
