source [file join [file dirname [info script]] clock_arrival.tcl]

# The SRAM inputs lost up to 0.14 ns of hold slack from the clock-tree estimate to sign-off in run 9, against
# 0.08 ns elsewhere, so hold repair after the clock tree gives them SRAM_HOLD_MARGIN more than the rest. It is a hold
# uncertainty on the SRAM clock pins, which replaces the clock's own (SDC_HOLD_UNCERTAINTY) there, and is taken
# off again before the stage writes its SDC.
proc sram_hold_margin {on} {
    set pins [lmap iterm [macro_clock_pins] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    if {$on} {
        set_clock_uncertainty -hold [expr {$::env(SDC_HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN)}] $pins
    } else {
        unset_clock_uncertainty -hold $pins
    }
}
