set here [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set figures [open $::env(REPORTS_DIR)/eco_figures.txt w]

# start cells carry a flag, so that new cells are told apart whatever their names
set start_insts {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  $inst setUserFlag1
}
proc start_changes {label} {
  global block start_places figures
  set moved {}
  foreach inst [$block getInsts] {
    if {![is_start $inst]} continue
    if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] ne [dict get $start_places [$inst getName]]} {
      lappend moved [$inst getName]
      if {[llength $moved] <= 3} {
        puts $figures "  [$inst getName]: [dict get $start_places [$inst getName]] -> [$inst getLocation] [[$inst getMaster] getName], dont_touch [$inst isDoNotTouch]"
      }
    }
  }
  puts $figures "$label: [llength $moved] start cells moved or resized [lrange $moved 0 9]"
}
proc is_start {inst} {
  return [$inst getUserFlag1]
}
proc rename_new {} {
  global block start_insts prefix
  foreach inst [$block getInsts] {
    if {![is_start $inst] && [dict exists $start_insts [$inst getName]]} {
      $inst rename $prefix[$inst getName]
    }
  }
}

# fill: kept by name and place, and given back where no new cell lands
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts $figures "fill cells at the start [llength $fills]"

global_route -start_incremental

# the patch: its cells, the nets that it takes from the registers, and the data pins that it feeds
set touched_nets {}
set old_nets {}
set endpoint_pins {}
source $::env(ECO_PATCH)

proc new_insts {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![is_start $inst]} { lappend found $inst }
  }
  return $found
}
# every start cell stays: the nets that the patch took from the registers still drive its cells
foreach net $old_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0} {
    utl::error FLW 805 "the patch leaves net [$net getName] without a load"
  }
}
rename_new
puts $figures "patch cells [llength [new_insts]], start cells removed 0"

# new cells start at the mean of the pins that they reach. Repeated passes settle the cells that only reach
# each other, as a force-directed placement would: after four passes the read multiplexer's inner cells stayed
# where the first pass put them, and its endpoints kept 0.13 ns at sign-off against 0.89 ns after thirty
for {set pass 0} {$pass < $::env(ECO_PLACE_PASSES)} {incr pass} {
  foreach inst [new_insts] {
    if {[$inst getUserFlag2]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst [new_insts] {
  if {![$inst isPlaced]} {
    utl::error FLW 804 "new cell [$inst getName] reaches no placed cell"
  }
}

# spare cells and the revision's spare tie cells
source $here/eco_spares.tcl

# placement of the new cells alone: every start cell is locked
proc lock_start {lock} {
  global block start_insts
  foreach inst [$block getInsts] {
    if {![is_start $inst]} continue
    if {$lock} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [dict get $start_insts [$inst getName]]
    }
  }
}
lock_start 1
detailed_placement
lock_start 0
start_changes "first placement"
puts $figures "new cells placed [llength [new_insts]]"

# power pins of the new cells, as the floorplan's grid connects them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# electrical and timing repair on what the patch touched; start nets and cells stay as they are
proc hold_start {hold} {
  global block start_insts touched_nets
  foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch $hold
    }
  }
  foreach inst [$block getInsts] {
    if {[is_start $inst]} {
      $inst setDoNotTouch $hold
    }
  }
}
# the patch's nets are held to the transition of placement's repair in the release: long nets behind 1x cells
# otherwise left the layer RC estimate 0.5 to 0.9 ns above extraction at the patch's endpoints
set_max_transition $::env(PLACE_MAX_TRANSITION) [current_design]
proc repair_touched {} {
  global env
  hold_start 1
  lock_start 1
  repair_design
  start_changes "repair_design"
  repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
  start_changes "repair_timing -setup"
  repair_timing -hold -hold_margin $env(HOLD_SLACK_MARGIN) -skip_buffer_removal
  start_changes "repair_timing -hold"
  hold_start 0
  rename_new
  detailed_placement
  lock_start 0
  start_changes "placement after repair"
  global_connect
}
# flip-flops, memories and outputs: the clock gates' latches borrow time and read a slack of 0
proc flop_slack {side corner} {
  set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
  foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
      lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -corner $corner -to $ends -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  return $worst
}
proc patch_slack {} {
  global endpoint_pins
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -to [get_pins $endpoint_pins] -group_path_count 1 \
      -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  return $worst
}
proc timing_figures {label} {
  global figures timing_setup timing_hold
  set timing_setup [flop_slack max slow]
  set timing_hold [expr {min([flop_slack min slow], [flop_slack min fast])}]
  puts $figures "$label: setup [format %.3f $timing_setup] ns at slow, [format %.3f [patch_slack]] ns at the\
    patch's endpoints, hold [format %.3f $timing_hold] ns"
  report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -format end
  report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -format end
}
global_route -end_incremental
estimate_parasitics -global_routing
timing_figures "before repair, global routes"
global_route -start_incremental
repair_touched

# route the touched nets again: those of the patch and every net of a new cell
proc destroy_touched_wires {} {
  global block start_insts touched_nets
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set new 0
    foreach iterm [$net getITerms] {
      if {![is_start [$iterm getInst]]} { set new 1 }
    }
    if {[dict exists $touched_nets $name] || $new} {
      dict set touched_nets $name 1
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}
destroy_touched_wires
puts $figures "nets routed again [dict size $touched_nets]"
global_route -end_incremental
estimate_parasitics -global_routing
timing_figures "after repair, global routes"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -or_seed 1 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
puts $figures "antenna rounds $rounds, antenna violations [check_antennas]"

# timing on extracted parasitics; a round of repair and routing where the touched paths miss
proc extracted_timing {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  timing_figures $label
}
extracted_timing "routed, extracted"
set timing_rounds 0
while {($timing_setup < 0 || $timing_hold < 0) && $timing_rounds < 2} {
  global_route -start_incremental
  repair_touched
  destroy_touched_wires
  global_route -end_incremental
  detailed_route {*}$route_args
  incr timing_rounds
  extracted_timing "routed, extracted, after timing round $timing_rounds"
}

# fill again: the start's fill cells where they still fit, new fill in the gaps
set new_boxes {}
foreach inst [new_insts] {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set kept 0
set dropped 0
foreach fill $fills {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $new_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} { set free 0; break }
  }
  if {!$free} { incr dropped; continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
filler_placement -prefix ${prefix}FILL_ $::env(FILL_CELLS)
global_connect
puts $figures "fill cells kept $kept, removed under new cells $dropped"

check_placement -verbose
close $figures
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
