# placed design as DEF, and its figures: area, worst setup paths at the slow corner
write_def $::env(PLACED_DEF)

set report $::env(REPORTS_DIR)/place_figures.txt
sta::redirect_file_begin $report
report_design_area
puts "setup at the slow corner, with derates and uncertainty"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3
report_checks -path_delay max -corner slow -digits 3
sta::redirect_file_end
utl::info FLW 960 "placed design in $::env(PLACED_DEF), figures in $report"
