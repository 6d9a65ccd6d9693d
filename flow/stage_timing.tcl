source [file join [file dirname [info script]] stage_slack.tcl]

# Port budgets take their reference register from the clock arrivals when the SDC is read, so each routed stage
# reads it again on its own parasitics, as sign-off does.
proc read_block_sdc {} {
    set ::clock_tree_built 1
    read_sdc $::env(BLOCK_SDC)
    set_propagated_clock [all_clocks]
}

# The placement record's line, with hold WNS at both corners, the delay cells and all hold cells appended.
# Hold repair names its cells hold*, and it takes plain buffers where they serve.
proc record_routed_stage {stage} {
    record_stage $stage 0
    set delay_cells 0
    set hold_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set delay [expr {[[$inst getMaster] getName] in $::env(DELAY_CELLS)}]
        incr delay_cells $delay
        incr hold_cells [expr {$delay || [string match hold* [$inst getName]]}]
    }
    set path $::env(REPORTS_DIR)/stage_slack_$stage.txt
    set channel [open $path]
    set line [string trimright [read $channel]]
    close $channel
    set line [format "%s %9.3f %9.3f %6d %6d" $line [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
        $delay_cells $hold_cells]
    set channel [open $path w]
    puts $channel $line
    close $channel
    puts "stage hold: $line"
}

# Setup repair at the end of a stage aims at that stage's margin, never below 0, so that the stage keeps what the
# flow further down has been seen to lose.
proc stage_setup_target {stage} {
    set channel [open $::env(STAGE_MARGINS_FILE)]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {[regexp {^(\S+)\s+([-+]?[0-9.]+)\s*$} $line -> name margin] && $name eq $stage} {
            return [expr {max(0.0, $margin)}]
        }
    }
    utl::error FLW 933 "no margin for $stage in $::env(STAGE_MARGINS_FILE)"
}
