foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

# each corner scales the nominal ground and coupling capacitance alike, and keeps the resistance, as sign-off
# does; adjust_rc counts from the extracted values, not from the last scale
foreach {corner scale} $::env(HANDOFF_SCALES) {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $::env(HANDOFF_OUT)_$corner.spef.new
}
