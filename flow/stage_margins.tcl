# setup slack of every end of one stage at the slow corner in the functional mode, written to
# STAGE_MARGINS_OUT as lines of end and slack in ns. STAGE_MARGINS_STAGE is one of
#   place   placement, ideal clocks at the tree's estimated latency, placement estimate
#   cts     after the tree, propagated clocks, placement estimate
#   grt     global route, propagated clocks, global-route estimate
#   final   routed, propagated clocks, the extracted parasitics of STAGE_MARGINS_SPEF

set stage $::env(STAGE_MARGINS_STAGE)
set out $::env(STAGE_MARGINS_OUT)

foreach lib $::env(STAGE_MARGINS_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_MARGINS_DB)

# parasitics: the names are read with the divider /, which the routed block's file must use too
proc read_parasitics {} {
  set channel [open $::env(STAGE_MARGINS_SPEF)]
  set divider ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  if {$divider ne "/"} {
    utl::error FLW 970 "$::env(STAGE_MARGINS_SPEF) has the divider '$divider', not /"
  }
  read_spef $::env(STAGE_MARGINS_SPEF)
}

switch $stage {
  place - cts {
    source $::env(STAGE_MARGINS_RC)
    estimate_parasitics -placement
  }
  grt {
    source $::env(STAGE_MARGINS_RC)
    estimate_parasitics -global_routing
  }
  final {
    read_parasitics
  }
  default {
    utl::error FLW 971 "unknown stage $stage"
  }
}

# constraints: the port budgets follow the tree once there is one
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(STAGE_MARGINS_SDC)
if {$stage eq "place"} {
  source $::env(STAGE_MARGINS_PLACE_CLOCK)
} else {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# the reduced net models that the budgets' arrivals left behind are dropped by reading the parasitics
# again, as sign-off does
if {$stage eq "final"} {
  read_parasitics
}

# flip-flops, memories and outputs. The clock gates' latches borrow time and read a slack of 0 either
# way, so they are left out.
set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}

# worst path to each end over the path groups
set paths [find_timing_paths -path_delay max -to $ends -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
foreach path $paths {
  set name [get_full_name [$path pin]]
  set slack [expr {[$path slack] * 1e9}]
  if {![info exists worst($name)] || $slack < $worst($name)} {
    set worst($name) $slack
  }
}
if {[array size worst] == 0} {
  utl::error FLW 972 "no setup end was found at $stage"
}

set channel [open $out w]
foreach name [lsort [array names worst]] {
  puts $channel [format "%s %.4f" $name $worst($name)]
}
close $channel
utl::info FLW 973 "[array size worst] setup ends of $stage in $out"
