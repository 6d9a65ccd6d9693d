# parasitics of the final layout, extracted as sign-off extracts them: the DEF on the platform's LEF views,
# whose cut resistances stand, and the kit's rules at nominal
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(HANDOFF_SRAM).lef
read_def $::env(HANDOFF_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
