# The functional SDC holds scan_en at 0, which leaves its net without a transition, so design repair would skip
# the scan-enable tree. Repair runs with it free, and the case analysis is set again after it.
proc free_scan_enable {free} {
    if {$free} {
        unset_case_analysis [get_ports scan_en]
    } else {
        set_case_analysis 0 [get_ports scan_en]
    }
}
