source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] sram_hold_margin.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set fanout_limit $::env(CLOCK_FANOUT)
set tree_cells [concat $::env(CTS_BUF_LIST) [lsearch -all -inline $::env(CLOCK_CELLS) *inv_*]]
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM clock pin gets its own buffer beyond the halo, fed from the tree net whose arrival lands the pin
# SRAM_CLOCK_LEAD ahead of the registers on the SRAM's ports (slow corner). The lead gives the read data time
# and takes hold off the data and mask inputs.
set tap_cell [lindex $::env(CTS_BUF_LIST) 1]
set core [$block getCoreArea]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry name pin_name root
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq [[[$block findNet $root] get1stBTerm] getName]} { set root_clock [get_name $clock] }
        }
    }
    if {![info exists taps($root)]} {
        set taps($root) {}
        set queue [list [$block findNet $root]]
        while {[llength $queue]} {
            set queue [lassign $queue tree_net]
            set loads 0
            foreach load [$tree_net getITerms] {
                if {![$load isInputSignal]} continue
                incr loads
                if {[[[$load getInst] getMaster] getName] ni $tree_cells} continue
                foreach out [[$load getInst] getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [$out getNet] }
                }
            }
            if {[$tree_net getName] eq $root} continue
            foreach term [$tree_net getITerms] {
                if {![$term isOutputSignal]} continue
                set arrival [clock_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slow]
                if {$arrival ne ""} { lappend taps($root) [list [$tree_net getName] $arrival {*}[[$term getInst] getLocation]] }
            }
            set load_count([$tree_net getName]) $loads
        }
    }
    set neighbours [macro_neighbours $name $root_clock]
    set target [expr {[mean_of [lmap pin $neighbours { clock_arrival $pin slow }]] - $::env(SRAM_CLOCK_LEAD)}]

    # buffer beyond the halo on the pin's side
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set box [$inst getBBox]
    set halo [expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] yMin]}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
        set y [expr {[$box yMin] - $halo - round(6 * $units)}]
    } else {
        set y [expr {[$box yMax] + $halo + round(2 * $units)}]
    }
    set y [expr {max([$core yMin], min($y, [$core yMax] - round(4 * $units)))}]
    set buffer [odb::dbInst_create $block [$db findMaster $tap_cell] "sram_clock_tap_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clock_tap_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net

    # the nets of the tree with room for one more load, nearest the target first, then try the best few
    set ranked {}
    foreach tap $taps($root) {
        lassign $tap tree_net arrival tap_x tap_y
        if {$load_count($tree_net) >= $fanout_limit} continue
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($units)}]
        lappend ranked [list [expr {abs($arrival + 0.15 - $target) + $distance * 0.0003}] $tree_net]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 4] {
        set tree_net [$block findNet [lindex $candidate 1]]
        [$buffer findITerm A] connect $tree_net
        estimate_parasitics -placement
        set miss [expr {abs([clock_arrival [get_pins $name/$pin_name] slow] - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss [$tree_net getName]] }
        [$buffer findITerm A] disconnect
    }
    lassign $best miss tree_net
    [$buffer findITerm A] connect [$block findNet $tree_net]
    incr load_count($tree_net)
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "clock tree: %s tapped from %s, %.3f ns off the target of %.3f ns (%d registers)" \
        $name $tree_net $miss $target [llength $neighbours]]
    incr index
}
estimate_parasitics -placement

# clock balance
# clk_ctrl has a short tree of its own. Buffers at its root delay it until its registers meet the clk_core
# registers on paths between the clocks, at both corners, so that hold holds there without delay cells.
set control_pins [register_clock_pins clk_ctrl]
set control_cells [get_cells -of_objects $control_pins]
set core_registers [all_registers -clock clk_core -cells]
set partners {}
foreach cell [concat \
    [get_fanout -from [get_pins -of_objects $control_cells -filter "direction==output"] -endpoints_only -only_cells] \
    [get_fanin -to [get_pins -of_objects $control_cells -filter "direction==input"] -startpoints_only -only_cells]] {
    dict set partners [get_full_name $cell] 1
}
set partner_pins [lmap pin [register_clock_pins clk_core] {
    expr {[dict exists $partners [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]}
}]
if {![llength $partner_pins]} { set partner_pins [register_clock_pins clk_core] }
foreach corner {slow fast} {
    set core_mean($corner) [mean_of [lmap pin $partner_pins { clock_arrival $pin $corner }]]
}
proc control_gap {pins core_mean_name} {
    upvar $core_mean_name core_mean
    lmap corner {slow fast} { expr {[mean_of [lmap pin $pins { clock_arrival $pin $corner }]] - $core_mean($corner)} }
}
set gap [control_gap $control_pins core_mean]
set step {}
set added 0
while {[tcl::mathfunc::max {*}$gap] < 0} {
    if {[llength $step]} {
        set next [tcl::mathfunc::max {*}[lmap value $gap delta $step { expr {abs($value + $delta)} }]]
        if {$next >= [tcl::mathfunc::max {*}[lmap value $gap { expr {abs($value)} }]]} break
    }
    set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -net [[[$block findBTerm clk_ctrl] getNet] getName] \
        -buffer_name clk_ctrl_delay -net_name clk_ctrl_delay]
    puts "inserted $buffer"
    estimate_parasitics -placement
    set before $gap
    set gap [control_gap $control_pins core_mean]
    set step [lmap value $gap previous $before { expr {$value - $previous} }]
    incr added
}
puts [format "clock tree: %d buffers ahead of clk_ctrl, mean arrival %.3f ns (slow) and %.3f ns (fast) from the %d clk_core registers on paths between the clocks" \
    $added {*}$gap [llength $partner_pins]]

# port budgets count from the tree's mean arrival, so the SDC is read again now that the tree stands
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold with the delay cells freed
set ::env(SETUP_SLACK_MARGIN) [stage_setup_target 4_1_cts]
repair_timing_helper -setup
unset_dont_use $::env(DELAY_CELLS)
sram_hold_margin 1
repair_timing_helper -hold
sram_hold_margin 0
set_dont_use $::env(DELAY_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_check.tcl]

record_routed_stage 4_1_cts
set ::clock_report_file $::env(REPORTS_DIR)/clock_4_cts.txt
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
