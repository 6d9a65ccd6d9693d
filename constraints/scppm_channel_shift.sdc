# clocks
# both clock ports run at 25 MHz from the tester in shift, rising edges aligned
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ctrl -period 40.0 [get_ports clk_ctrl]

# shift mode: chains enabled, port resets direct
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# the tester holds both resets released while the chains shift, so the direct reset path that scan_mode selects is idle
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_ctrl_n]

source [file join [file dirname [info script]] scppm_channel_common.sdc]
