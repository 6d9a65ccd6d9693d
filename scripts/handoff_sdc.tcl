# Writes one mode's constraints as the routed block reads them, with the sourced procedures expanded, so that the
# hand-off SDC stands without this checkout. The budgets' reference registers are chosen on the slow corner's
# parasitics, as the routed block's trees give them.
foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
puts "written $::env(HANDOFF_OUTPUT) from $::env(HANDOFF_SDC)"
