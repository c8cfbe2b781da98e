foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC_READ)

write_timing_model -library_name $::env(HANDOFF_CELL)_$::env(HANDOFF_CORNER) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_LIB)
