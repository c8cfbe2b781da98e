set here [file dirname [info script]]
restore_memory_hold

# figures on the global routes' parasitics
set stage global_route
source $here/stage_reports.tcl
source $here/macro_timing.tcl

# overflow after the last incremental route. The router writes a congestion report only when edges
# overflow, and logs what each incremental route left, so the log must show that route ending.
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set channel [open [file join $::env(LOG_DIR) 5_1_grt.tmp.log]]
set log [read $channel]
close $channel
set last [string last "-congestion_report_file $congestion" $log]
if {$last < 0} {
  utl::error FLW 994 "the log shows no last incremental route writing to $congestion"
}
set left [regexp {GRT-0752\]} [string range $log $last end]]
set edges 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr edges }
  }
  if {$edges == 0} {
    utl::error FLW 996 "no violation could be read from $congestion"
  }
} elseif {$left} {
  utl::error FLW 995 "the last incremental route left overflow but wrote no $congestion"
}
set channel [open $::env(REPORTS_DIR)/global_route_figures.txt a]
puts $channel ""
puts $channel "overflow on $edges gcell edges after the last incremental route"
close $channel
