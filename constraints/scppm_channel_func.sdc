# clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]

# clk_ctrl is clk_core divided by two outside the block, with rising edges aligned at the ports. Both clocks start at
# time 0, so paths between them are timed as synchronous.
create_clock -name clk_ctrl -period 17.39 -waveform {0 8.695} [get_ports clk_ctrl]

# functional mode: scan off, synchronised resets in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] scppm_channel_common.sdc]

# resets
# Each port reset is asynchronous to its clock and, with scan_mode low, reaches only the first stage of its own
# two-register synchroniser. It is bounded to one period of that clock, and its hold check is dropped because the
# synchroniser resolves an arrival at any time.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 17.39 -ignore_clock_latency -from [get_ports rst_ctrl_n]
set_false_path -hold -from [get_ports rst_ctrl_n]
