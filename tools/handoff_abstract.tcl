read_db $::env(HANDOFF_DATABASE)

# every layer in use is blocked over the die, so the top routes only on TopMetal2 above the block
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
