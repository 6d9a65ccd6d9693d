# Every cell is kept 40 um off the SRAMs, and wires from channel K to channel L pass the 40 um gap between the SRAM
# columns or the die's edge. The stock cuts (Metal2 0.65, Metal3 0.5) left 3,262 tracks of overflow there.
# At 0.35 the global routes of the outer engine's adder nets detoured on Metal2 and Metal3, 19% longer than their
# detailed wires, so the estimate before routing read up to 0.27 ns short; 0.25 still routes clean.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# The SRAM's Liberty limits each A_DOUT pin to 64 fF, and repair here buffered nearly every read bit against
# the global-route estimate. Those nets are held as placed, where repair already kept them inside the limit.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set_dont_touch [get_nets [[$iterm getNet] getName]]
        incr held
    }
}
puts "global route: $held SRAM output nets held"

# Hold is repaired with margin after the tree and again in the ECO on sign-off's parasitics, where delay cells
# are free. Here they are not, and each hold fix is a chain of buffers, so repair mends only real misses. With a
# margin of 0 the repair still pads endpoints that meet hold narrowly (434 buffers in run 13), and a margin just
# below 0 leaves that to the ECO.
set ::env(HOLD_SLACK_MARGIN) -0.001
source [file join [file dirname [info script]] stage_timing.tcl]
set ::env(SETUP_SLACK_MARGIN) [stage_setup_target 5_1_grt]

# the scan-enable tree is repaired here too, and its case analysis set again in post_global_route.tcl
source [file join [file dirname [info script]] test_inputs.tcl]
free_scan_enable 1
