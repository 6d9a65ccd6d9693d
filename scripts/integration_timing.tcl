# Setup and hold between the two clocks at one corner, for the integration notes, from the final DEF, the hand-off
# SPEF of that corner and the func constraints.
set platform $::env(PLATFORM_DIR)
foreach library $::env(INTEGRATION_LIBS) { read_liberty $library }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(INTEGRATION_DEF)
read_spef $::env(INTEGRATION_SPEF)
set ::clock_tree_built 1
read_sdc constraints/scppm_channel_func.sdc

proc worst {args} {
    with_output_to_variable text [concat report_checks $args -format end -digits 4]
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return $slack }
    return none
}

# between the clocks
foreach {from to} {clk_core clk_ctrl clk_ctrl clk_core} {
    puts "between $from $to: setup [worst -path_delay max -from [get_clocks $from] -to [get_clocks $to]] hold [worst -path_delay min -from [get_clocks $from] -to [get_clocks $to]]"
}
