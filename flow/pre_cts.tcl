source [file join [file dirname [info script]] clock_arrival.tcl]

# Delay cells from hold repair on ideal clocks are taken out, so that hold is repaired once, on the built tree.
# remove_buffers with no names would strip every buffer, so it runs only with a list.
set delay_cells [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] in $::env(DELAY_CELLS) ? [$inst getName] : [continue]}
}]
if {[llength $delay_cells]} { remove_buffers {*}[get_cells $delay_cells] }
puts "clock tree: [llength $delay_cells] delay cells from placement removed"

# SRAM clock pins leave the register tree, and post_cts.tcl taps them from it ahead of their registers
set ::sram_clock_pins {}
foreach iterm [macro_clock_pins] {
    lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"
