# one line a stage: setup WNS and TNS at the slow corner, cell count and area; a DEF beside each database
proc record_stage {stage {placed 1}} {
    if {$placed} { estimate_parasitics -placement }
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set units [$block getDbUnitsPerMicron]
    set line [format "%-16s %9.3f %11.3f %7d %11.1f" $stage [worst_slack -max -corner slow] \
        [total_negative_slack -max -corner slow] $cells [expr {$area / $units / $units}]]
    set channel [open $::env(REPORTS_DIR)/stage_slack_$stage.txt w]
    puts $channel $line
    close $channel
    puts "stage slack: $line"
    write_def $::env(RESULTS_DIR)/$stage.def
}
