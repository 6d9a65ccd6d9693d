foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_MODEL)
