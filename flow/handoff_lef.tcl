read_db $::env(HANDOFF_DB)

# every layer that the block uses is closed over its whole area, so the top's wires cross it on TopMetal2 alone
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
