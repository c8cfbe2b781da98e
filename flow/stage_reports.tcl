# figures of a stage: utilization, cell count, setup at slow, hold at both corners, worst paths.
# The caller sets stage to the stage's name; the file is REPORTS_DIR/<stage>_figures.txt, and its
# first lines are the summary that the stage rule prints.

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/${stage}_figures.txt

# ends that setup judges: flip-flops, memories and outputs. The clock gates' latches borrow time and
# read a slack of 0, so they are reported apart.
set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}

# slack in ns: the worst of the path groups at one corner, and the sum of failing ends at slow
proc worst_slack {side corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
set late [find_timing_paths -path_delay max -corner slow -to $ends -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max -0.001]
set tns 0.0
foreach path $late {
  set tns [expr {$tns + [$path slack] * 1e9}]
}
set early_slow [find_timing_paths -path_delay min -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]
set early_fast [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]
set latch_slack [worst_slack max slow -to [all_registers -level_sensitive -data_pins]]

# cells without fill, and their area over the core less the macros' area; hold repair names its cells hold*
set cells 0
set hold_cells 0
set delay_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [$master isFiller]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] in $::env(HOLD_FIX_CELLS)} { incr delay_cells }
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set micron [$block getDbUnitsPerMicron]

set channel [open $report w]
puts $channel [format "stage %s" $stage]
puts $channel [format "setup WNS %.3f ns, TNS %.3f ns at slow, %d ends failing; latches %.3f ns" \
  [worst_slack max slow -to $ends] $tns [llength $late] $latch_slack]
puts $channel [format "hold worst %.3f ns at slow (%d ends failing), %.3f ns at fast (%d ends failing)" \
  [worst_slack min slow] [llength $early_slow] [worst_slack min fast] [llength $early_fast]]
puts $channel [format "cells %d, of which %d hold cells and %d delay cells; cell area %.0f um2" $cells $hold_cells \
  $delay_cells [expr {$cell_area / $micron / $micron}]]
puts $channel [format "utilization %.1f%% of the core with macros, %.1f%% of the rows beside them" \
  $utilization $free_utilization]
close $channel

sta::redirect_file_append_begin $report
puts ""
report_design_area
puts "\nsetup at slow"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3
puts "\nhold at fast"
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3
puts "\nhold at slow"
report_checks -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3
puts "\nflip-flops, memories and outputs: setup at slow"
report_checks -path_delay max -corner slow -to $ends -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format summary -digits 3
puts "\nworst setup path at slow"
report_checks -path_delay max -corner slow -to $ends -digits 3
puts "\nworst hold paths at fast and slow"
report_checks -path_delay min -corner fast -digits 3
report_checks -path_delay min -corner slow -digits 3
puts "\nclock skew"
report_clock_skew -digits 3
sta::redirect_file_end
utl::info FLW 990 "figures of $stage in $report"
