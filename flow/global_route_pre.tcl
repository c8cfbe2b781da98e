source [file join [file dirname [info script]] macro_hold.tcl]
widen_memory_hold
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)
source [file join [file dirname [info script]] spares.tcl]

# long nets on the upper layers, and an estimate that forecasts extraction, so that repair sees the wires that
# detailed routing will give
source $::env(GLOBAL_ROUTE_HOOK)
