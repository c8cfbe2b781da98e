set here [file dirname [info script]]

# figures on extracted parasitics, and what the router and the antenna check leave
set stage route
source $here/stage_reports.tcl
source $here/macro_timing.tcl

set violations 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 992 "no report of the detailed router in $drc_report"
}
set channel [open $drc_report]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
if {$violations == 0 && [string trim $text] ne ""} {
  utl::error FLW 995 "no violation could be read from $drc_report"
}
set antennas [check_antennas]

set channel [open $::env(REPORTS_DIR)/route_figures.txt a]
puts $channel ""
puts $channel "router violations $violations, antenna violations $antennas"
close $channel
