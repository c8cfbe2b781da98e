# layer RC of the global-route estimate against extraction of the routed block, at the slow corner with
# the functional constraints. RC_FIT_STEP is one of
#   extract  extracted parasitics of RC_FIT_DB: net capacitance and the worst setup ends
#   measure  the estimate from the global routes of RC_FIT_DB with the layer RC in RC_FIT_LAYERS
#   fit      the same estimate with layer RC fitted to the extracted figures in RC_FIT_REFERENCE,
#            starting from RC_FIT_LAYERS, written to RC_FIT_RESULT
# Figures go to RC_FIT_OUT.nets (net, wire capacitance in fF) and RC_FIT_OUT.ends (end, setup slack in ns).

set step $::env(RC_FIT_STEP)
set out $::env(RC_FIT_OUT)
set end_count 200

foreach lib $::env(RC_FIT_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_FIT_DB)
set corner [sta::cmd_corner]

# figures of a parasitic view
proc write_nets {file} {
  global corner
  set channel [open $file w]
  foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} continue
    puts $channel [format "%s %.4f" [get_full_name $net] [expr {[$net wire_capacitance $corner max] * 1e15}]]
  }
  close $channel
}

proc end_slack {end} {
  set slack [get_property $end slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return ""
  }
  return $slack
}

proc write_ends {file ends} {
  set channel [open $file w]
  foreach {name end} $ends {
    set slack [end_slack $end]
    if {$slack eq ""} {
      puts $channel "$name unconstrained"
    } else {
      puts $channel [format "%s %.4f" $name $slack]
    }
  }
  close $channel
}

proc read_figures {file} {
  set figures {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      lappend figures {*}$line
    }
  }
  close $channel
  return $figures
}

# setup ends as the stage reports judge them: flip-flops, memories and outputs. The clock gates' latches
# borrow time and read a slack of 0 either way, so they are left out.
proc setup_ends {} {
  set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
  foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
      lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  return $ends
}

proc find_end {name} {
  set end [get_pins -quiet $name]
  if {$end eq ""} {
    set end [get_ports -quiet $name]
  }
  if {$end eq ""} {
    utl::error FLW 980 "the end $name of the extracted figures is not in the design"
  }
  return $end
}

proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(RC_FIT_SDC)
  set_propagated_clock [all_clocks]
}

# extracted reference
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(RC_FIT_RULES)
  write_spef $out.spef
  read_spef $out.spef
  read_constraints

  set paths [find_timing_paths -path_delay max -to [setup_ends] -group_path_count $end_count -endpoint_path_count 1]
  set ranked {}
  foreach path $paths {
    lappend ranked [list [get_full_name [$path pin]] [$path slack]]
  }
  set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$end_count - 1}]]
  if {[llength $ranked] < $end_count} {
    utl::error FLW 981 "only [llength $ranked] setup ends were found, $end_count are compared"
  }
  set ends {}
  foreach entry $ranked {
    set name [lindex $entry 0]
    lappend ends $name [find_end $name]
  }
  write_nets $out.nets
  write_ends $out.ends $ends
  utl::info FLW 982 "extracted figures in $out.nets and $out.ends"
  exit
}

# layer RC as a table: capacitance and resistance of each layer, resistance of each via
proc read_layers {file} {
  set ::recorded {}
  set reader [interp create -safe]
  interp alias $reader set_layer_rc {} record_layer
  interp alias $reader set_wire_rc {} ignore
  $reader invokehidden source $file
  interp delete $reader
  return $::recorded
}
proc record_layer {args} {
  set options [dict create {*}$args]
  foreach kind {layer via} {
    if {[dict exists $options -$kind]} {
      set name [dict get $options -$kind]
    }
  }
  foreach {option key} {-capacitance c -resistance r} {
    if {[dict exists $options $option]} {
      dict set ::recorded $name $key [dict get $options $option]
    }
  }
}
proc ignore {args} {}
proc apply_layers {values} {
  foreach name [dict keys $values] {
    set kind [expr {[string match *Via* $name] ? "-via" : "-layer"}]
    set options {}
    foreach {key option} {r -resistance c -capacitance} {
      if {[dict exists $values $name $key]} {
        lappend options $option [dict get $values $name $key]
      }
    }
    set_layer_rc $kind $name {*}$options
  }
}

set reference $::env(RC_FIT_REFERENCE)
set ends {}
foreach {name slack} [read_figures $reference.ends] {
  lappend ends $name [find_end $name]
  set extracted_slack($name) $slack
}

# the platform's settings first, wire RC included, then the layer RC under test
source $::env(RC_FIT_BASE)
set start [dict merge [read_layers $::env(RC_FIT_BASE)] [read_layers $::env(RC_FIT_LAYERS)]]
apply_layers $start
estimate_parasitics -global_routing
read_constraints

if {$step eq "measure"} {
  write_nets $out.nets
  write_ends $out.ends $ends
  utl::info FLW 983 "estimated figures in $out.nets and $out.ends"
  exit
}

# capacitance: the estimate is linear in each layer's capacitance, so each layer's share of every net is
# found with the others near zero, and the scale factors are fitted by least squares over the nets
foreach {name cap} [read_figures $reference.nets] {
  set extracted_cap($name) $cap
}
set nets {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {[info exists extracted_cap($name)] && ![$net is_power] && ![$net is_ground]} {
    lappend nets $net
  }
}
set layers {}
foreach name [dict keys $start] {
  if {[dict exists $start $name c]} {
    lappend layers $name
  }
}
set least 1e-10
foreach layer $layers {
  set trial $start
  foreach other $layers {
    if {$other ne $layer} {
      dict set trial $other c $least
    }
  }
  apply_layers $trial
  estimate_parasitics -global_routing
  set share($layer) {}
  set total 0.0
  foreach net $nets {
    set cap [expr {[$net wire_capacitance $corner max] * 1e15}]
    lappend share($layer) $cap
    set total [expr {$total + $cap}]
  }
  utl::info FLW 984 [format "%s carries %.1f pF of the estimate" $layer [expr {$total / 1000}]]
}

# normal equations over the layers that carry capacitance; a layer whose fit goes negative keeps its
# start value and the others are fitted again
set free {}
foreach layer $layers {
  if {[dict get $start $layer c] > 10 * $least} {
    lappend free $layer
  }
}
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $column]
    lset vector $column [lindex $vector $pivot]
    lset vector $pivot $swap
    set head [lindex $matrix $column $column]
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} continue
      set factor [expr {[lindex $matrix $row $column] / $head}]
      for {set k $column} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
  }
  return $result
}
set targets {}
foreach net $nets {
  lappend targets $extracted_cap([get_full_name $net])
}
set fixed_part [lrepeat [llength $nets] 0.0]
foreach layer $layers {
  if {$layer ni $free} {
    set index 0
    foreach cap $share($layer) {
      lset fixed_part $index [expr {[lindex $fixed_part $index] + $cap}]
      incr index
    }
  }
}
while {[llength $free] > 0} {
  set matrix {}
  set vector {}
  foreach first $free {
    set row {}
    foreach second $free {
      set sum 0.0
      foreach a $share($first) b $share($second) {
        set sum [expr {$sum + $a * $b}]
      }
      lappend row $sum
    }
    lappend matrix $row
    set sum 0.0
    foreach a $share($first) target $targets fixed $fixed_part {
      set sum [expr {$sum + $a * ($target - $fixed)}]
    }
    lappend vector $sum
  }
  set scales [solve $matrix $vector]
  set negative ""
  foreach layer $free scale $scales {
    if {$scale <= 0 && $negative eq ""} {
      set negative $layer
    }
  }
  if {$negative eq ""} break
  utl::warn FLW 985 "$negative fits a negative capacitance and keeps its start value"
  set free [lsearch -all -inline -not -exact $free $negative]
  set index 0
  foreach cap $share($negative) {
    lset fixed_part $index [expr {[lindex $fixed_part $index] + $cap}]
    incr index
  }
}

if {[llength $free] == 0} {
  utl::error FLW 979 "no layer is left to fit the capacitance with"
}

# the per-net fit sets the layers' proportions; one common factor then makes the totals agree
set fitted $start
foreach layer $free scale $scales {
  dict set fitted $layer c [expr {[dict get $start $layer c] * $scale}]
}
set estimated_total 0.0
foreach layer $layers {
  set factor [expr {[dict get $fitted $layer c] / [dict get $start $layer c]}]
  foreach cap $share($layer) {
    set estimated_total [expr {$estimated_total + $factor * $cap}]
  }
}
set extracted_total [tcl::mathop::+ {*}$targets]
set common [expr {$extracted_total / $estimated_total}]
foreach layer $free {
  dict set fitted $layer c [expr {[dict get $fitted $layer c] * $common}]
}
foreach layer $layers {
  utl::info FLW 986 [format "%s capacitance scale %.3f" $layer \
    [expr {[dict get $fitted $layer c] / [dict get $start $layer c]}]]
}

# resistance: one scale factor for every layer and via, searched on the slack of the compared ends. The
# ends' slack can't tell the layers apart, and a search per layer drifts to values no layer has. The
# score is the worst difference plus the mean one.
proc score {values} {
  global ends extracted_slack
  apply_layers $values
  estimate_parasitics -global_routing
  set worst 0.0
  set sum 0.0
  foreach {name end} $ends {
    set slack [end_slack $end]
    if {$slack eq ""} {
      return 1e9
    }
    set difference [expr {abs($slack - $extracted_slack($name))}]
    set worst [expr {max($worst, $difference)}]
    set sum [expr {$sum + $difference}]
  }
  return [expr {$worst + $sum / ([llength $ends] / 2)}]
}
proc scaled {values factor} {
  foreach name [dict keys $values] {
    if {[dict exists $values $name r]} {
      dict set values $name r [expr {[dict get $values $name r] * $factor}]
    }
  }
  return $values
}

set best $fitted
set best_score [score $best]
utl::info FLW 987 [format "score with fitted capacitance %.4f ns" $best_score]
foreach factor {0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9 1.1 1.25 1.5 2.0} {
  set trial [scaled $fitted $factor]
  set trial_score [score $trial]
  utl::info FLW 988 [format "resistance x%.2f scores %.4f ns" $factor $trial_score]
  if {$trial_score < $best_score} {
    set best $trial
    set best_score $trial_score
  }
}

# fitted layer RC and its figures
set channel [open $::env(RC_FIT_RESULT) w]
puts $channel "# Generated by flow/rc_fit.tcl (make rc-fit): layer RC for the global-route estimate, fitted to"
puts $channel "# extraction of the routed block with [file tail $::env(RC_FIT_RULES)] at the slow corner."
puts $channel "# Source it after the platform's [file tail $::env(RC_FIT_BASE)]. Each line ends with its scale factors on"
puts $channel "# [file tail $::env(RC_FIT_LAYERS)]. The stages do not use it until the layout settings take it up."
foreach name [dict keys $best] {
  set kind [expr {[string match *Via* $name] ? "-via" : "-layer"}]
  set line "set_layer_rc $kind $name"
  set note {}
  foreach {key option label} {r -resistance R c -capacitance C} {
    if {[dict exists $best $name $key]} {
      append line [format " %s %.5E" $option [dict get $best $name $key]]
      lappend note [format "%s x%.3f" $label [expr {[dict get $best $name $key] / [dict get $start $name $key]}]]
    }
  }
  puts $channel "$line ;# [join $note {, }]"
}
close $channel

apply_layers $best
estimate_parasitics -global_routing
write_nets $out.nets
write_ends $out.ends $ends
utl::info FLW 989 "fitted layer RC in $::env(RC_FIT_RESULT)"
