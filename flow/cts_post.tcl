set here [file dirname [info script]]

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $here/macro_clock.tcl
detailed_placement
estimate_parasitics -placement

# setup and hold at both corners; the delay cells, barred until now, serve hold alone
source $here/macro_hold.tcl
widen_memory_hold
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)
unset_dont_use $::env(HOLD_FIX_CELLS)
repair_timing_helper -skip_size_down
set_dont_use $::env(HOLD_FIX_CELLS)
restore_memory_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set stage cts
source $here/stage_reports.tcl
source $here/macro_timing.tcl
write_def $::env(CTS_DEF)
