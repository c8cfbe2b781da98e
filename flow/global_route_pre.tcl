source [file join [file dirname [info script]] macro_hold.tcl]
widen_memory_hold
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)
source [file join [file dirname [info script]] spares.tcl]
