# worst setup paths at slow in the functional mode by class: memory read capture, memory inputs, crossings
# of the core's width and the rest. PATH_CLASSES_STAGE is place (ideal clocks at the block's placement
# latencies) or cts (propagated clocks); both take the placement estimate.

set stage $::env(PATH_CLASSES_STAGE)

foreach lib $::env(PATH_CLASSES_LIBS) {
  read_liberty $lib
}
read_db $::env(PATH_CLASSES_DB)
source $::env(PATH_CLASSES_RC)
estimate_parasitics -placement

if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(PATH_CLASSES_SDC)
if {$stage eq "place"} {
  source $::env(PATH_CLASSES_PLACE_CLOCK)
} else {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set span [expr {$::env(PATH_CLASSES_SPAN) * ([$core xMax] - [$core xMin])}]

# place of a path's pin, and whether it is a memory's
proc pin_x {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    return [[[$block findBTerm [get_full_name $pin]] getBBox] xMin]
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [lindex [$inst getLocation] 0]
  }
  return $x
}

proc on_macro {pin} {
  if {[get_property $pin is_port]} { return 0 }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [[$inst getMaster] isBlock]
}

# ends that setup judges: flip-flops, memories and outputs; the clock gates' latches read 0
set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ends {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}

set classes {read_capture memory_inputs crossings others}
foreach class $classes {
  set worst($class) ""
  set failing($class) 0
  set count($class) 0
}
set rows {}
foreach path [find_timing_paths -path_delay max -to $ends -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack] {
  set slack [expr {[$path slack] * 1e9}]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[on_macro $start]} {
    set class read_capture
  } elseif {[on_macro $end]} {
    set class memory_inputs
  } elseif {abs([pin_x $start] - [pin_x $end]) >= $span} {
    set class crossings
  } else {
    set class others
  }
  incr count($class)
  if {$slack < 0} { incr failing($class) }
  if {$worst($class) eq "" || $slack < $worst($class)} { set worst($class) $slack }
  lappend rows [list $slack $class [get_full_name $start] [get_full_name $end] \
    [expr {abs([pin_x $start] - [pin_x $end]) / $micron}]]
}

set channel [open $::env(PATH_CLASSES_OUT) w]
puts $channel "stage $stage: worst setup slack at slow by class, func mode, OCV and uncertainty in"
puts $channel [format "%-15s %7s %9s %10s" class ends failing "worst ns"]
foreach class $classes {
  puts $channel [format "%-15s %7d %9d %10s" $class $count($class) $failing($class) \
    [expr {$worst($class) eq "" ? "-" : [format %.3f $worst($class)]}]]
}
puts $channel ""
puts $channel "crossings: start and end at least [format %.0f [expr {$span / $micron}]] um apart east-west"
puts $channel ""
puts $channel [format "%8s  %-14s %7s  %s" "slack ns" class "dx um" "start -> end"]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$::env(PATH_CLASSES_COUNT) - 1}]] {
  lassign $row slack class start end dx
  puts $channel [format "%8.3f  %-14s %7.0f  %s -> %s" $slack $class $dx $start $end]
}
close $channel
utl::info FLW 1020 "setup by path class in $::env(PATH_CLASSES_OUT)"
