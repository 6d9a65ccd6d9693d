proc pin_or_port {name} {
    if {[catch {get_pins $name} found] || $found eq ""} { return [get_ports $name] }
    return $found
}

# the worst path between each listed pair, stage by stage
proc report_listed_paths {list_file report_file} {
    set channel [open $list_file]
    set pairs [split [string trim [read $channel]] \n]
    close $channel
    close [open $report_file w]
    foreach pair $pairs {
        lassign [split $pair \t] start end
        set text "PATH $start $end\n"
        sta::redirect_string_begin
        report_checks -from [pin_or_port $start] -to [pin_or_port $end] -fields {slew cap input_pins nets} \
            -format full_clock_expanded -digits 4
        append text [sta::redirect_string_end]
        set output [open $report_file a]
        puts $output $text
        puts $output "END"
        close $output
    }
}
