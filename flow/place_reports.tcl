# detailed placement sources the platform's setRC.tcl again, so the figures take the flow's RC back first
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# placed design as DEF, and its figures: area, worst setup paths at the slow corner
write_def $::env(PLACED_DEF)

source [file join [file dirname [info script]] place_clock.tcl]
set report $::env(REPORTS_DIR)/place_figures.txt
sta::redirect_file_begin $report
report_design_area
puts "setup at the slow corner, with derates, uncertainty and the estimated clock latencies"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3

# latches of the clock gates borrow time and read a slack of 0, so flip-flops, macros and outputs
# are reported apart
set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
set late [find_timing_paths -path_delay max -corner slow -to $ends -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "flip-flops, macros and outputs: [llength $late] ends fail setup at the slow corner"
report_checks -path_delay max -corner slow -to $ends -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format summary -digits 3
report_checks -path_delay max -corner slow -to $ends -digits 3
sta::redirect_file_end
utl::info FLW 960 "placed design in $::env(PLACED_DEF), figures in $report"

# the flow stops on an unconstrained endpoint, a placement fault or a supply pin on no net
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set placement_faults [check_placement -verbose]
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  utl::error FLW 961 "constraints leave paths untimed"
}
if {$placement_faults ne "" && $placement_faults != 0} {
  utl::error FLW 962 "$placement_faults placement faults"
}
if {[llength $floating] > 0} {
  utl::error FLW 963 "[llength $floating] supply pins on no net, such as [lindex $floating 0]"
}
