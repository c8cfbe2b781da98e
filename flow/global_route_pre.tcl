source [file join [file dirname [info script]] macro_hold.tcl]
widen_memory_hold
