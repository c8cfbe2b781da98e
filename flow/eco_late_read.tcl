source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_late_start.odb 6_0_late_start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set figures [open $::env(REPORTS_DIR)/late_figures.txt w]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
proc microns {value} {
  return [format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 840 "[$inst getName] has no output"
}
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}
proc net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set here [distance [centre [$iterm getInst]] $point]
    if {$best eq "" || $here < $best} { set best $here }
  }
  return $best
}
proc master_kind {inst} {
  return [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
}

# start cells carry a flag, so that new cells are told apart whatever their names
set start_status {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  $inst setUserFlag1
}
proc is_start {inst} {
  return [$inst getUserFlag1]
}
proc start_name {inst} {
  set name [$inst getName]
  if {[info exists ::renamed($name)]} { return $::renamed($name) }
  return $name
}
proc new_insts {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![is_start $inst]} { lappend found $inst }
  }
  return $found
}
proc lock_start {lock} {
  global block start_status
  foreach inst [$block getInsts] {
    if {![is_start $inst]} continue
    if {$lock} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [dict get $start_status [start_name $inst]]
    }
  }
}
proc start_changes {label} {
  global block start_places figures
  set moved {}
  foreach inst [$block getInsts] {
    if {![is_start $inst]} continue
    set name [start_name $inst]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {$now ne [dict get $start_places $name]} {
      lappend moved $name
      if {[llength $moved] <= 5} {
        puts $figures "  $name: [dict get $start_places $name] now $now"
      }
    }
  }
  puts $figures "$label: [llength $moved] start cells moved or resized [lrange $moved 0 9]"
  if {[llength $moved]} {
    utl::error FLW 841 "$label moved or resized [llength $moved] start cells"
  }
}

# spare cells by group and kind, and whether each still waits for a fix: inputs on tie cells, outputs open
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
proc spare_counts {} {
  global block
  set counts {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+_\d+)_([a-z0-9]+)$} [$inst getName] -> group kind] || [string match tie_* $kind]} continue
    set count [expr {[dict exists $counts $group $kind] ? [dict get $counts $group $kind] : 0}]
    dict set counts $group $kind [expr {$count + [spare_free $inst]}]
  }
  return $counts
}
set spares_before [spare_counts]
set free_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]] && [spare_free $inst]} {
    dict set free_spares [$inst getName] 1
  }
}
if {[dict size $spares_before] == 0} {
  utl::error FLW 842 "no spare groups in the database"
}

# timing of the release, as the stage found it, for the comparison at the end
proc timing_ends {} {
  set ends [concat [all_registers -data_pins] [all_outputs]]
  foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
      lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  return $ends
}
proc end_slacks {} {
  set slacks {}
  foreach pin [timing_ends] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup] && [string is double -strict $hold] && abs($setup) < 1e6 && abs($hold) < 1e6} {
      dict set slacks [get_full_name $pin] [list $setup $hold]
    }
  }
  return $slacks
}
# extraction reaches timing through a parasitics file, as in the final report
proc extracted_parasitics {} {
  set spef $::env(RESULTS_DIR)/6_0_late.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef

  # sign-off's slow corner scales all of the extracted capacitance
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(LATE_RC_SCALE) PF" text]} {
    utl::error FLW 857 "$spef gives no capacitance unit of 1 PF"
  }
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
  unset text
  read_spef $spef
  file delete $spef
}
extracted_parasitics
set start_slacks [end_slacks]
set start_slews [sta::max_slew_violation_count]
set start_capacitances [sta::max_capacitance_violation_count]
puts $figures "start: [dict size $start_slacks] timing ends, $start_slews slew and $start_capacitances capacitance violations"

# routing of every net as the stage found it
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set start_wires {}
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_signature $net]
}

# fill: kept by name and place, and given back where no new cell lands
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

global_route -start_incremental
set touched_nets {}
set used_spares {}
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} { dict set touched_nets [$net getName] $net }
}

# revision bits: each bit that changes takes its loads over to the spare tie cell beside its own
set channel [open $::env(LATE_BITS)]
set bits [read $channel]
close $channel
set changed {}
foreach {bit value} $bits {
  set own NULL
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match $::env(REVISION_TIES) $name] && [string first "\[$bit\]" $name] >= 0} {
      set own $inst
    }
  }
  set spare [$block findInst spare_revision_$bit]
  if {$own eq "NULL" || $spare eq "NULL"} {
    utl::error FLW 843 "bit $bit: no revision tie cell or no spare beside it"
  }
  set own_output [output_of $own]
  set spare_output [output_of $spare]
  set net [$own_output getNet]
  if {$net eq "NULL"} {
    set net [$spare_output getNet]
    set driver $spare
  } else {
    set driver $own
  }
  if {[expr {[[$driver getMaster] getName] eq "sg13g2_tiehi"}] == $value} continue

  # the layout keeps both tie cells and the bit's net under dont_touch, which the move lifts and then restores
  foreach object [list $own $spare $net] { $object setDoNotTouch 0 }
  if {$driver eq $own} {
    $own_output disconnect
    $spare_output connect $net
    set now $spare
  } else {
    $spare_output disconnect
    $own_output connect $net
    set now $own
  }
  foreach object [list $own $spare $net] { $object setDoNotTouch 1 }
  touch $net
  lappend changed $bit
  lappend used_spares [list [$now getName] revision [master_kind $now] [$now getLocation] \
    "revision bit $bit to $value, beside its own tie cell"]
}
if {![llength $changed]} {
  utl::error FLW 844 "no revision bit changes"
}
puts $figures "revision bits moved to their spare tie cells: $changed"

# the guard and the status read
source $::env(LATE_LOGIC)
set logic [late_logic_insert]
foreach key {cells nets late_d late_q} {
  if {![dict exists $logic $key]} {
    utl::error FLW 845 "the guard logic returns no $key"
  }
}
foreach net [dict get $logic nets] { touch $net }
foreach side {dl ul} {
  foreach key {late_d late_q} {
    if {![dict exists $logic $key $side] || [dict get $logic $key $side] eq "NULL"} {
      utl::error FLW 846 "the guard logic gives no $key net for $side"
    }
    touch [dict get $logic $key $side]
  }
}

# a new cell without a place starts at the mean of the pins that it reaches
foreach inst [dict get $logic cells] {
  if {[$inst isPlaced]} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
      lassign [centre [$other getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    utl::error FLW 847 "new cell [$inst getName] reaches no placed cell"
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

# spare groups with a free flip-flop and a free multiplexer
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+_\d+)_dff$} [$inst getName] -> group] && [spare_free $inst]} {
    set mux [$block findInst ${group}_mux2]
    if {$mux ne "NULL" && [spare_free $mux]} {
      dict set groups $group [list $inst $mux]
    }
  }
}

# ungated clk leaves: nets that reach flip-flops from the clock port through buffers and inverters alone
set clock_leaves {}
set frontier [list [list [[$block findBTerm clk] getNet] 1]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net true
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [master_kind $inst]
      if {[regexp {^(buf|inv)_} $kind -> type]} {
        lappend next [list [[output_of $inst] getNet] [expr {$type eq "inv" ? !$true : $true}]]
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops && $true} { lappend clock_leaves $net }
  }
  set frontier $next
}

# scan enable: buffered nets of the port's tree at its own polarity
set enable_nets {}
set frontier [list [list [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet] 1 0]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net true buffered
    if {$true && $buffered} { lappend enable_nets $net }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(buf|inv)_} [master_kind $inst] -> type]} {
        lappend next [list [[output_of $inst] getNet] [expr {$type eq "inv" ? !$true : $true}] 1]
      }
    }
  }
  set frontier $next
}

# the core reset: the synchronizer's output through its buffers
set reset_root NULL
foreach inst [$block getInsts] {
  if {![string match {u_rst_core.stage2$*} [plain_name $inst]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      set reset_root [[output_of [$iterm getInst]] getNet]
    }
  }
}
if {$reset_root eq "NULL"} {
  utl::error FLW 848 "no core reset after u_rst_core.stage2"
}
set reset_nets {}
set frontier [list $reset_root]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match buf_* [master_kind [$iterm getInst]]]} {
        set output [[output_of [$iterm getInst]] getNet]
        lappend reset_nets $output
        lappend next $output
      }
    }
  }
  set frontier $next
}

# scan chains of clk: each flip-flop's chain and position
set chain_clock {}
set channel [open $::env(SCAN_CHAIN_LIST)]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain clock length]} {
    dict set chain_clock $chain $clock
  }
}
close $channel
set chain_members {}
set channel [open $::env(SCAN_CHAIN_MEMBERS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain position name
  dict lappend chain_members $chain $name
}
close $channel
proc scan_links {} {
  global block chain_clock chain_members
  set links {}
  dict for {chain members} $chain_members {
    if {[dict get $chain_clock $chain] ne "clk"} continue
    foreach name $members {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 849 "chain $chain: no flip-flop $name"
      }
      lappend links [list $chain $inst]
    }
  }
  return $links
}
set links [scan_links]

# nearest net of a list with room for another sink
proc nearest_net {nets point limit} {
  set best NULL
  set best_distance ""
  foreach net $nets {
    if {[load_count $net] >= $limit} continue
    set here [net_distance $net $point]
    if {$best_distance eq "" || $here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 850 "no net with fewer than $limit sinks"
  }
  return [list $best $best_distance]
}
proc hold_touch {objects hold} {
  foreach object $objects { $object setDoNotTouch $hold }
}
proc rewire {iterm net} {
  set old [$iterm getNet]
  set held [list $net [$iterm getInst]]
  if {$old ne "NULL"} { lappend held $old }
  set kept [lmap object $held { $object isDoNotTouch }]
  hold_touch $held 0
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
  foreach object $held keep $kept { $object setDoNotTouch $keep }
}

# the late flip-flops: each on the free spare group nearest the gate of its data, which sits beside the guard.
# The set pulse is the path with the least slack, and the wires to the configuration block then start at the
# flip-flop's output and at the clear's registers.
set max_fanout 8
set registers [dict create {*}[exec cat $::env(LATE_REGISTERS)]]
set flop_cells {}
foreach side {dl ul} {
  set late_d [dict get $logic late_d $side]
  set late_q [dict get $logic late_q $side]
  set xs {}
  set ys {}
  foreach iterm [$late_d getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    utl::error FLW 851 "$side: the data net has no driver"
  }
  set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set ranked [lsort -integer -index 1 [lmap group [dict keys $groups] {
    list $group [distance [centre [lindex [dict get $groups $group] 0]] $target]
  }]]
  if {![llength $ranked]} {
    utl::error FLW 852 "no spare group with a free flip-flop and multiplexer for $side"
  }
  lassign [lindex $ranked 0] group group_distance
  lassign [dict get $groups $group] flop mux
  dict unset groups $group
  set reason "[microns $group_distance] um from the gate of its data"
  if {[llength $ranked] > 1} {
    append reason ", next group [lindex $ranked 1 0] at [microns [lindex $ranked 1 1]] um"
  }
  set here [centre $flop]
  set spare_name [$flop getName]
  set mux_name [$mux getName]

  # inputs off their tie cells
  foreach inst [list $flop $mux] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      hold_touch [list $inst $net] 0
      $iterm disconnect
      touch $net
      $net setDoNotTouch 1
    }
  }

  # scan: the new flip-flop goes between the nearest clk chain member and the scan data before it
  set best ""
  foreach link $links {
    lassign $link chain member
    set link_distance [distance [centre $member] $here]
    if {$best eq "" || $link_distance < [lindex $best 2]} {
      set best [list $chain $member $link_distance]
    }
  }
  lassign $best chain member link_distance
  set scan_in [[$member findITerm SCD] getNet]
  set scan_in_name [$scan_in getName]

  set enable [nearest_net $enable_nets $here $max_fanout]
  set clock [nearest_net $clock_leaves $here [expr {$max_fanout - 1}]]
  set reset [nearest_net $reset_nets $here $max_fanout]

  set register [dict get $registers $side]
  set data [odb::dbNet_create $block [regsub {\$.*$} $register {}]_d]
  touch $data
  rewire [$mux findITerm A0] $late_d
  rewire [$mux findITerm A1] $scan_in
  rewire [$mux findITerm S] [lindex $enable 0]
  rewire [$mux findITerm X] $data
  rewire [$flop findITerm D] $data
  rewire [$flop findITerm CLK] [lindex $clock 0]
  rewire [$flop findITerm RESET_B] [lindex $reset 0]
  rewire [$flop findITerm Q] $late_q
  rewire [$member findITerm SCD] $late_q

  # the flip-flop takes its register's name from the patched synthesis
  if {[$block findInst $register] ne "NULL"} {
    utl::error FLW 853 "a cell is already named $register"
  }
  $flop rename $register
  set renamed($register) $spare_name
  set renamed_from($spare_name) $register
  $flop setDoNotTouch 1
  $mux setDoNotTouch 1

  lappend used_spares [list $spare_name $group dfrbpq_1 [$flop getLocation] "$side late flip-flop, now $register: $reason"]
  lappend used_spares [list $mux_name $group mux2_1 [$mux getLocation] "scan multiplexer on the data of $register, same group"]
  lappend flop_cells $flop $mux
  set chain_list [dict get $chain_members $chain]
  set position [lsearch -exact $chain_list [$member getName]]
  dict set chain_members $chain [linsert $chain_list $position $register]
  foreach {label net net_distance} [list clock {*}$clock reset {*}$reset "scan enable" {*}$enable] {
    puts $figures "$side $label: [$net getName], [load_count $net] sinks now, [microns $net_distance] um away"
  }
  puts $figures "$side scan: chain $chain, before [$member getName] ([microns $link_distance] um away), scan data\
    from $scan_in_name"
}

# repairs change the touched nets and new cells alone: every other net and start cell is held as it is
proc hold_start {} {
  global block touched_nets
  set kept {}
  foreach net [$block getNets] {
    lappend kept [list findNet [$net getName] [$net isDoNotTouch]]
    if {![dict exists $touched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    lappend kept [list findInst [$inst getName] [$inst isDoNotTouch]]
    if {[is_start $inst]} { $inst setDoNotTouch 1 }
  }
  return $kept
}
# placement of the new cells alone: every start cell is locked
lock_start 1
detailed_placement
lock_start 0
start_changes "placement of the new cells"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# every net of a new cell is routed again, with those whose connections changed
proc touch_new_nets {} {
  foreach inst [new_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
    }
  }
}
touch_new_nets

# setup of the new paths: the guard is some twenty gates of drive 1 in a row, and placed as synthesized it missed
# the late flip-flops by 4.6 ns at slow on rp3mux_deep. The new cells are sized and their nets buffered with a
# margin for extraction; every start cell and untouched net is held as it is.
set kept [hold_start]
lock_start 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(LATE_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_remap \
  -skip_cell_moves -skip_placing_again -skip_last_gasp
foreach entry $kept {
  lassign $entry find name hold
  set object [$block $find $name]
  if {$object ne "NULL"} { $object setDoNotTouch $hold }
}
detailed_placement
lock_start 0
start_changes "setup repair of the new cells"
global_connect
touch_new_nets
proc destroy_touched_wires {} {
  global block touched_nets
  dict for {name net} $touched_nets {
    # a net that a repair took out with its buffer is gone
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset touched_nets $name
      continue
    }
    dict set touched_nets $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
destroy_touched_wires
global_route -end_incremental

# setup again on the global routes: the placement estimate had the guard's nets short, and after routing the
# new paths of rp3mux_deep missed by 1.3 ns where it saw +0.23 ns. The repair moves no cell and leaves the
# clock tree alone, which it would otherwise change for a near miss.
global_route -start_incremental
estimate_parasitics -global_routing
set kept [hold_start]
lock_start 1
repair_timing -setup -setup_margin $::env(LATE_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_remap \
  -skip_cell_moves -skip_placing_again -skip_last_gasp
foreach entry $kept {
  lassign $entry find name hold
  set object [$block $find $name]
  if {$object ne "NULL"} { $object setDoNotTouch $hold }
}
detailed_placement
lock_start 0
start_changes "setup repair on the global routes"
global_connect
touch_new_nets
destroy_touched_wires
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -or_seed 1 -verbose 1]
detailed_route {*}$route_args

# antenna diodes are new cells, placed with every start cell locked
set rounds 0
set antennas [check_antennas]
set antennas_routed $antennas
while {$antennas && $rounds < 3} {
  lock_start 1
  repair_antennas
  lock_start 0
  start_changes "antenna repair $rounds"
  global_connect
  detailed_route {*}$route_args
  incr rounds
  set antennas [check_antennas]
}
puts $figures "antenna violations $antennas_routed after routing, $antennas after $rounds rounds of repair"

# new paths: those through the outputs of new and rewired cells
proc new_path_pins {} {
  global flop_cells
  set pins {}
  foreach inst [concat [new_insts] $flop_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
proc worst_through {side corner pins} {
  set worst ""
  foreach pin $pins {
    foreach path [find_timing_paths -path_delay $side -corner $corner -through $pin -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {[$path slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# The new registers' data ends, on the extraction that sign-off makes. Where one keeps less than the routed margin,
# the new cells are repaired again on those wires and their nets routed again: on rp3mux_deep the guard's path to
# u_cfg.ul_late kept +0.034 ns at slow after the repair on global routes, and -0.28 ns with the chip's fill.
proc new_ends_worst {} {
  global flop_cells
  set ends {}
  foreach name {u_dl_buf.read_cleared u_ul_buf.read_cleared} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "$name\$*" [$inst getName]]} { lappend ends [sta::find_pin [$inst getName]/D] }
    }
  }
  foreach inst $flop_cells {
    if {[$inst findITerm D] ne "NULL"} { lappend ends [sta::find_pin [$inst getName]/D] }
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max -corner slow -to $ends -group_path_count [llength $ends] \
      -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    utl::error FLW 855 "no timed path ends at the new registers"
  }
  return $worst
}
extracted_parasitics
set routed_worst [new_ends_worst]
puts $figures [format "new registers' data at slow on extracted wires: %.3f ns" $routed_worst]
if {$routed_worst < $::env(LATE_ROUTED_MARGIN)} {
  global_route -start_incremental
  set kept [hold_start]
  lock_start 1
  repair_timing -setup -setup_margin $::env(LATE_ROUTED_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_remap \
    -skip_cell_moves -skip_placing_again -skip_last_gasp
  foreach entry $kept {
    lassign $entry find name hold
    set object [$block $find $name]
    if {$object ne "NULL"} { $object setDoNotTouch $hold }
  }
  detailed_placement
  lock_start 0
  start_changes "setup repair on extracted wires"
  global_connect
  touch_new_nets
  destroy_touched_wires
  global_route -end_incremental
  detailed_route {*}$route_args
  set antennas [check_antennas]
  if {$antennas} {
    utl::error FLW 856 "$antennas antenna violations after the repair on extracted wires"
  }
  extracted_parasitics
  puts $figures [format "after the repair on extracted wires: %.3f ns" [new_ends_worst]]
}

extracted_parasitics
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
set new_setup [worst_through max slow [new_path_pins]]
puts $figures [format "routed: %d slew and %d capacitance violations, new paths %.3f ns at slow" $slews $capacitances \
  $new_setup]

# The touched nets and new cells are repaired when they add slew or capacitance violations; every other net and
# start cell is held as it is.
if {$slews > $start_slews || $capacitances > $start_capacitances} {
  global_route -start_incremental
  set kept [hold_start]
  estimate_parasitics -placement
  repair_design
  foreach entry $kept {
    lassign $entry find name hold
    set object [$block $find $name]
    if {$object ne "NULL"} { $object setDoNotTouch $hold }
  }
  lock_start 1
  detailed_placement
  lock_start 0
  start_changes "repair of the touched nets"
  global_connect
  foreach inst [new_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
    }
  }
  destroy_touched_wires
  global_route -end_incremental
  detailed_route {*}$route_args
  extracted_parasitics
  set slews [sta::max_slew_violation_count]
  set capacitances [sta::max_capacitance_violation_count]
  puts $figures [format "after repair: %d slew and %d capacitance violations, new paths %.3f ns at slow, antenna\
    violations %d" $slews $capacitances [worst_through max slow [new_path_pins]] [check_antennas]]
}

# new paths: through every new or rewired cell, setup and hold at both corners
set through [new_path_pins]
foreach corner {slow fast} {
  puts $figures [format "new paths at %s: setup %.3f ns, hold %.3f ns" $corner [worst_through max $corner $through] \
    [worst_through min $corner $through]]
}
sta::redirect_file_begin $::env(REPORTS_DIR)/late_paths.txt
foreach corner {slow fast} {
  foreach side {max min} {
    puts "\n$side at $corner"
    report_checks -path_delay $side -corner $corner -through $through -group_path_count 20 -endpoint_path_count 1 \
      -format end -digits 3
  }
}
puts "\nworst setup at slow"
report_checks -path_delay max -corner slow -through $through -digits 3
puts "\nworst hold at fast"
report_checks -path_delay min -corner fast -through $through -digits 3
sta::redirect_file_end

# the release's ends: slack lost anywhere else than on the touched nets' paths
set worse {}
set ends_now [end_slacks]
dict for {name slacks} $start_slacks {
  if {![dict exists $ends_now $name]} continue
  lassign $slacks setup hold
  lassign [dict get $ends_now $name] setup_now hold_now
  set loss [expr {max($setup - $setup_now, $hold - $hold_now)}]
  if {$loss > 0.001} { lappend worse [list $name $loss $setup_now $hold_now] }
}
set worse [lsort -real -decreasing -index 1 $worse]
set failing 0
set channel [open $::env(REPORTS_DIR)/late_ends.txt w]
foreach entry $worse {
  lassign $entry name loss setup_now hold_now
  puts $channel [format "%s %.3f %.3f %.3f" $name $loss $setup_now $hold_now]
  if {$setup_now < 0 || $hold_now < 0} { incr failing }
}
close $channel
puts $figures "release ends that lost more than 1 ps: [llength $worse], of which $failing now fail"
foreach entry [lrange $worse 0 9] {
  lassign $entry name loss setup_now hold_now
  puts $figures [format "  %s: %.3f ns lost, setup %.3f ns, hold %.3f ns" $name $loss $setup_now $hold_now]
}
if {$failing} {
  utl::error FLW 854 "$failing release ends fail after the change"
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
  $inst setUserFlag1
  incr kept
}
filler_placement -prefix LATE_FILL_ $::env(FILL_CELLS)
global_connect
puts $figures "fill cells at the start [llength $fills], kept $kept, removed under new cells $dropped"
check_placement -verbose

# figures: spares used, spares left, new cells, rerouted nets
set listed [lmap entry $used_spares { lindex $entry 0 }]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $free_spares $name] && $name ni $listed && ![spare_free $inst]} {
    regexp {^(spare_\d+_\d+_\d+)_} $name -> group
    lappend used_spares [list $name $group [master_kind $inst] [$inst getLocation] "guard logic"]
  }
}
puts $figures "\nspares used"
foreach entry $used_spares {
  lassign $entry name group kind location reason
  puts $figures "  $name ($kind, group $group, at [microns [lindex $location 0]] [microns [lindex $location 1]] um): $reason"
}
set spares_after [spare_counts]
puts $figures "\nspares left per group, before -> after"
set kinds [dict keys [dict get $spares_before [lindex [dict keys $spares_before] 0]]]
set totals {}
foreach group [lsort -dictionary [dict keys $spares_before]] {
  set line "  $group:"
  foreach kind $kinds {
    set before [dict get $spares_before $group $kind]
    set after [expr {[dict exists $spares_after $group $kind] ? [dict get $spares_after $group $kind] : 0}]
    dict incr totals "$kind before" $before
    dict incr totals "$kind after" $after
    append line [expr {$before == $after ? " $kind $after" : " $kind $before->$after"}]
  }
  puts $figures $line
}
puts $figures "  all groups:[join [lmap kind $kinds { format " %s %d->%d" $kind [dict get $totals "$kind before"] \
  [dict get $totals "$kind after"] }] {}]"
set new_kinds {}
foreach inst [new_insts] {
  if {[[$inst getMaster] isFiller]} continue
  dict incr new_kinds [[$inst getMaster] getName]
}
puts $figures "\nnew cells [tcl::mathop::+ 0 {*}[dict values $new_kinds]]: $new_kinds"
set rerouted 0
set others {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq [wire_signature $net]} continue
  incr rerouted
  if {![dict exists $touched_nets $name]} { lappend others $name }
}
set channel [open $::env(REPORTS_DIR)/late_nets.txt w]
puts $channel [join [lsort [concat [dict keys $touched_nets] $others]] \n]
close $channel
puts $figures "nets routed again [dict size $touched_nets] touched, $rerouted with new or changed wires, of which\
  [llength $others] untouched nets moved by the router's repair [lrange $others 0 9]"

set channel [open $::env(REPORTS_DIR)/late_cells.txt w]
foreach entry $used_spares {
  set name [lindex $entry 0]
  puts $channel "spare [expr {[info exists renamed_from($name)] ? $renamed_from($name) : $name}]"
}
foreach inst [new_insts] {
  if {![[$inst getMaster] isFiller]} { puts $channel "new [$inst getName]" }
}
close $channel

# scan chains with the new flip-flops, in the layout stage's formats
set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain members} $chain_members {
  puts $channel "chain $chain clock [dict get $chain_clock $chain] length [llength $members] first [lindex $members 0]\
    last [lindex $members end]"
}
close $channel
set channel [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $channel "chain\tposition\tinstance"
dict for {chain members} $chain_members {
  set position 0
  foreach name $members {
    puts $channel "$chain\t$position\t$name"
    incr position
  }
}
close $channel

close $figures
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
