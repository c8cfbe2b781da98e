set here [file dirname [info script]]
restore_memory_hold

# figures on the global routes' parasitics
set stage global_route
source $here/stage_reports.tcl
source $here/macro_timing.tcl

# overflow: the gcell edges over their adjusted capacity in the last congestion report
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {![file exists $congestion]} {
  utl::error FLW 994 "no congestion report of the last global route in $congestion"
}
set edges 0
set channel [open $congestion]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr edges }
}
if {$edges == 0 && [string trim $text] ne ""} {
  utl::error FLW 996 "no violation could be read from $congestion"
}
set channel [open $::env(REPORTS_DIR)/global_route_figures.txt a]
puts $channel ""
puts $channel "overflow on $edges gcell edges, as listed in [file tail $congestion]"
close $channel
