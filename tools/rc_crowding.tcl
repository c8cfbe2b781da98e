# sourced by flow/rc_fit.tcl in place of a layer RC file (make rc-crowding)
source $::env(RC_CROWDING_LAYERS)
set mode [lindex $::env(RC_CROWDING) 0]

# one layer's lone or crowded part alone
if {$mode eq "share"} {
  lassign $::env(RC_CROWDING) mode layer kind
  foreach other $::env(RC_CROWDING_FITTED) {
    set_layer_rc -layer $other -crowding {0 0}
  }
  set_layer_rc -layer $layer -crowding [expr {$kind eq "lone" ? {1 0} : {0 1}}]

# fitted factors for a lone and a crowded wire of each layer
} elseif {$mode eq "factors"} {
  set channel [open [lindex $::env(RC_CROWDING) 1]]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
      lassign $line layer lone crowded
      set_layer_rc -layer $layer -crowding [list $lone $crowded]
    }
  }
  close $channel

# estimate from extraction rules
} elseif {$mode eq "rules"} {
  set_extraction_rules_file [lindex $::env(RC_CROWDING) 1]
} else {
  error "RC_CROWDING: unknown mode $mode"
}
