set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)
foreach library $::env(HANDOFF_LIBS) { read_liberty $library }

proc slack_of {text} {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return $slack }
    return none
}

# worst setup and hold slack at each port, rise and fall
proc write_port_slacks {path} {
    set channel [open $path w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text [list report_checks $side $port -path_delay $delay -format end -digits 5]
            puts $channel "$name\t$direction\t$check\t[slack_of $text]"
        }
    }
    close $channel
}

if {$view eq "block"} {
    read_db $::env(HANDOFF_DATABASE)
    read_spef $::env(HANDOFF_SPEF)

    # the mode's own constraints, read as after the tree, so budgets count from the registers' mean clock arrival
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]

    # The reference register shares the launching register's clock path, and that credit would not reach the chip's
    # timing of the model, so reconvergence pessimism stays in.
    set ::sta_crpr_enabled 0
    write_port_slacks $output

    # The model has no registers to refer to, so its budgets move by the arrival at each reference pin: late for an
    # input's maximum and an output's minimum, early for the other two, as the timer takes them here.
    write_sdc $output.read.sdc
    set source [open $output.read.sdc]
    set target [open $::env(HANDOFF_MODEL_SDC) w]
    while {[gets $source line] >= 0} {
        if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{(.+?)\}\] (.*)$} $line -> \
                command direction delay middle pin rest]} {
            with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
            if {![regexp {\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { error "no arrival at $pin: $text" }
            set bound [expr {[string match "* -max *" " $middle "] ? "max" : "min"}]
            set shift [dict get [dict create input,max $late input,min $early output,max -$early output,min -$late] \
                $direction,$bound]
            puts $target "$command [format %.6f [expr {$delay + $shift}]] $middle $rest"
            puts "reference $pin $bound $direction [format %+.6f $shift]"
        } elseif {[regexp {get_pins|get_cells|get_nets|^current_design} $line]} {
            puts "not for the model: $line"
        } else {
            puts $target $line
        }
    }
    close $source
    close $target

    # a netlist of one model instance with the block's ports
    set netlist [open $::env(HANDOFF_NETLIST)]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations "    $direction ${range}$name;"
            lappend names $name
        } elseif {[llength $names] > 0 && [regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
            break
        }
    }
    close $netlist
    set wrapper [open $::env(HANDOFF_MODEL_NETLIST) w]
    puts $wrapper "module $::env(HANDOFF_CELL)_model ([join $names {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "    $::env(HANDOFF_CELL) block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
} else {
    read_liberty $::env(HANDOFF_MODEL)
    read_verilog $::env(HANDOFF_MODEL_NETLIST)
    link_design $::env(HANDOFF_CELL)_model
    read_sdc $::env(HANDOFF_MODEL_SDC)
    set_propagated_clock [all_clocks]
    write_port_slacks $output
}
