set step $::env(RC_FIT_STEP)
set out $::env(RC_FIT_OUT)
set end_count 200

# extraction as sign-off makes it: OpenRCX, nominal rules, the technology LEF's cut resistance
if {$step eq "extract"} {
  foreach lef $::env(RC_FIT_LEFS) {
    read_lef $lef
  }
  read_def $::env(RC_FIT_DEF)
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RC_FIT_RULES)
  write_spef $out.spef
  exit
}

foreach lib $::env(RC_FIT_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_FIT_DB)
set corner [sta::cmd_corner]
set scale $::env(RC_FIT_SCALE)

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

# sum of the resistors of each net in a SPEF file, in ohm, by the net's name
proc spef_resistance {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*R_UNIT\s+1\s+OHM\s*$} $text]} {
    utl::error FLW 1008 "$file gives no resistance unit of 1 OHM"
  }
  set names {}
  set sums {}
  set net ""
  set section ""
  foreach line [split $text \n] {
    set first [lindex $line 0]
    switch -glob -- $first {
      \*D_NET {
        set net [lindex $line 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set net [string map {\\ {}} $net]
        dict set sums $net 0.0
        set section ""
      }
      \*RES {
        set section res
      }
      \*END - \*CAP - \*CONN {
        set section ""
      }
      default {
        if {$section eq "res" && [llength $line] == 4} {
          dict set sums $net [expr {[dict get $sums $net] + [lindex $line 3]}]
        } elseif {$net eq "" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
          dict set names $index $name
        }
      }
    }
  }
  return $sums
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

# reference: sign-off's slow corner scales all of the nominal extraction's capacitance, and its 200 worst
# setup ends are compared
if {$step eq "reference"} {
  set channel [open $::env(RC_FIT_SPEF)]
  set text [read $channel]
  close $channel
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    utl::error FLW 978 "$::env(RC_FIT_SPEF) gives no capacitance unit of 1 PF"
  }
  set channel [open $out.spef w]
  puts -nonewline $channel $text
  close $channel
  unset text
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
  set channel [open $out.res w]
  dict for {name ohms} [spef_resistance $::env(RC_FIT_SPEF)] {
    puts $channel [format "%s %.3f" $name $ohms]
  }
  close $channel
  utl::info FLW 982 "extracted figures in $out.nets, $out.ends and $out.res"
  exit
}

set reference $::env(RC_FIT_REFERENCE)
set ends {}
foreach {name slack} [read_figures $reference.ends] {
  lappend ends $name [find_end $name]
  set extracted_slack($name) $slack
}
read_constraints

# an estimate with the RC of a file, or parasitics read from a SPEF file
if {$step eq "measure"} {
  if {$::env(RC_FIT_ESTIMATE) eq "spef"} {
    read_spef $::env(RC_FIT_SPEF)
  } else {
    source $::env(RC_FIT_LAYERS)
    if {[info exists ::env(RC_FIT_SPEF)]} {
      estimate_parasitics -$::env(RC_FIT_ESTIMATE) -spef_file $::env(RC_FIT_SPEF)
    } else {
      estimate_parasitics -$::env(RC_FIT_ESTIMATE)
    }
  }
  write_nets $out.nets
  write_ends $out.ends $ends
  utl::info FLW 983 "estimated figures in $out.nets and $out.ends"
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

# values are nominal; the capacitance is scaled to the slow corner as it is set
proc apply_layers {values} {
  global scale
  foreach name [dict keys $values] {
    set kind [expr {[string match *Via* $name] ? "-via" : "-layer"}]
    set options [list -resistance [dict get $values $name r]]
    if {[dict exists $values $name c]} {
      lappend options -capacitance [expr {[dict get $values $name c] * $scale}]
    }
    set_layer_rc $kind $name {*}$options
  }
}

proc apply_wires {values} {
  global scale
  foreach kind {-signal -clock} {
    set_wire_rc $kind -h_resistance [dict get $values h r] -h_capacitance [expr {[dict get $values h c] * $scale}] \
      -v_resistance [dict get $values v r] -v_capacitance [expr {[dict get $values v c] * $scale}]
  }
}

# resistance in the extraction rules: each metal over the layer below at its one width, in ohm per nm,
# which is kohm per um. The rules count the routing layers from 1.
proc rules_resistance {file} {
  set tech [ord::get_db_tech]
  set values {}
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[regexp {^Metal (\d+) RESOVER 0\s*$} [lindex $lines $index] -> level]} {
      set row [lindex $lines [expr {$index + 2}]]
      if {[llength $row] != 4} {
        utl::error FLW 1007 "$file: no resistance after [lindex $lines $index]"
      }
      dict set values [[$tech findRoutingLayer $level] getName] [lindex $row 3]
    }
  }
  return $values
}

# resistance of one cut of each cut layer in the technology LEF, in ohm, which extraction takes too.
# The database's own figures can't stand in, since the router replaces them.
proc lef_cut_resistance {file} {
  set values {}
  set channel [open $file]
  set layer ""
  set cut 0
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $channel
  return $values
}

# start: the rules' resistance, the technology's cut resistance and the platform's capacitance; layers
# that the platform leaves out are not fitted
set platform [read_layers $::env(RC_FIT_BASE)]
set rules [rules_resistance $::env(RC_FIT_RULES)]
set cuts [lef_cut_resistance $::env(RC_FIT_TECH_LEF)]
set tech [ord::get_db_tech]
set start {}
foreach name [dict keys $platform] {
  if {[string match *Via* $name]} {
    if {![dict exists $cuts $name]} {
      utl::error FLW 1001 "the technology LEF gives no resistance for $name"
    }
    dict set start $name r [expr {[dict get $cuts $name] / 1000.0}]
  } else {
    if {![dict exists $rules $name]} {
      utl::error FLW 1006 "the extraction rules give no resistance for $name"
    }
    dict set start $name r [dict get $rules $name]
    dict set start $name c [dict get $platform $name c]
  }
}
foreach name [dict keys $start] {
  utl::info FLW 1005 [format "%s: resistance %.4f ohm%s in the rules or LEF, %.4f in setRC.tcl" $name \
    [expr {[dict get $start $name r] * 1000}] [expr {[string match *Via* $name] ? "" : " per um"}] \
    [expr {[dict get $platform $name r] * 1000}]]
}

set nets {}
foreach net [get_nets *] {
  if {![$net is_power] && ![$net is_ground]} {
    lappend nets $net
  }
}
proc net_caps {} {
  global nets corner
  return [lmap net $nets {expr {[$net wire_capacitance $corner max] * 1e15}}]
}
proc net_resistance {} {
  global nets out
  estimate_parasitics -global_routing -spef_file $out.share.spef
  set sums [spef_resistance $out.share.spef]
  file delete $out.share.spef
  return [lmap net $nets {dict get $sums [get_full_name $net]}]
}

# least squares by the normal equations, with Gauss-Jordan elimination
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
proc least_squares {columns targets} {
  set matrix {}
  set vector {}
  foreach first $columns {
    set row {}
    foreach second $columns {
      set sum 0.0
      foreach a $first b $second {
        set sum [expr {$sum + $a * $b}]
      }
      lappend row $sum
    }
    lappend matrix $row
    set sum 0.0
    foreach a $first target $targets {
      set sum [expr {$sum + $a * $target}]
    }
    lappend vector $sum
  }
  return [solve $matrix $vector]
}

# scale factors on the start values of groups of layers, one factor a group, fitted by least squares over
# the nets. The estimate is linear in each layer's value, so each group's share of every net is measured
# with the others near zero; layers in no group keep their start values, and their part is taken off the
# targets. A factor that comes out negative leaves its group at the start value, and the others are fitted
# again. The shares are kept in the array share, by the group's first name.
proc fit_shares {groups key measure targets} {
  global start share
  set least 1e-10
  set members [concat {*}$groups]
  set fixed [lmap name [dict keys $start] {
    expr {[dict exists $start $name $key] && $name ni $members ? $name : [continue]}
  }]
  if {[llength $fixed] > 0} {
    set trial $start
    foreach name $members {
      dict set trial $name $key $least
    }
    apply_layers $trial
    set targets [lmap target $targets part [$measure] {expr {$target - $part}}]
  }
  set shared {}
  foreach group $groups {
    set name [lindex $group 0]
    set trial $start
    foreach other [dict keys $start] {
      if {$other ni $group && [dict exists $trial $other $key]} {
        dict set trial $other $key $least
      }
    }
    apply_layers $trial
    set share($name) [$measure]
    set total [tcl::mathop::+ {*}$share($name)]
    utl::info FLW 984 [format "%s carries %.1f %s of the estimate" [join $group {, }] \
      [expr {$key eq "c" ? $total / 1000 : $total / 1e6}] [expr {$key eq "c" ? "pF" : "Mohm"}]]
    if {$total > 1e-3 * [tcl::mathop::+ {*}$targets]} {
      lappend shared $name
    } else {
      utl::info FLW 1004 "[join $group {, }] carries no share of the global routes and keeps its start value"
    }
  }
  set remainder $targets
  foreach group $groups {
    set name [lindex $group 0]
    if {$name ni $shared} {
      set remainder [lmap target $remainder part $share($name) {expr {$target - $part}}]
    }
  }
  set factors {}
  while {[llength $shared] > 0} {
    set scales [least_squares [lmap name $shared {set share($name)}] $remainder]
    set negative ""
    foreach name $shared factor $scales {
      if {$factor <= 0 && $negative eq ""} {
        set negative $name
      }
    }
    if {$negative eq ""} {
      foreach name $shared factor $scales {
        dict set factors $name $factor
      }
      break
    }
    utl::warn FLW 985 "$negative fits a negative value and keeps its start value"
    set shared [lsearch -all -inline -not -exact $shared $negative]
    set remainder [lmap target $remainder part $share($negative) {expr {$target - $part}}]
  }
  if {[dict size $factors] == 0} {
    utl::error FLW 979 "no layer is left to fit with"
  }
  return $factors
}

# capacitance: the least squares set the layers' proportions, and one common factor then makes the
# totals agree
foreach {name cap} [read_figures $reference.nets] {
  set extracted_cap($name) $cap
}
set cap_targets [lmap net $nets {
  set name [get_full_name $net]
  if {![info exists extracted_cap($name)]} {
    utl::error FLW 1003 "the net $name has no extracted capacitance"
  }
  set extracted_cap($name)
}]
set layers [lsearch -all -inline -not [dict keys $start] *Via*]
proc global_route_caps {} {
  estimate_parasitics -global_routing
  return [net_caps]
}
set cap_factors [fit_shares [lmap name $layers {list $name}] c global_route_caps $cap_targets]
set estimated_total 0.0
foreach name $layers {
  set factor [expr {[dict exists $cap_factors $name] ? [dict get $cap_factors $name] : 1.0}]
  set estimated_total [expr {$estimated_total + $factor * [tcl::mathop::+ {*}$share($name)]}]
}
set common [expr {[tcl::mathop::+ {*}$cap_targets] / $estimated_total}]
set fitted $start
dict for {name factor} $cap_factors {
  dict set fitted $name c [expr {[dict get $start $name c] * $factor * $common}]
  set length($name) [expr {[tcl::mathop::+ {*}$share($name)] * 1e-3 / ([dict get $start $name c] * $scale)}]
}

# resistance: the layers keep the rules' values, which extraction of the routed wires reproduces, and one
# factor on the LEF's cut resistance is fitted by the same least squares on each net's sum of resistors.
# The global routes count more cuts than the router places.
foreach {name ohms} [read_figures $reference.res] {
  set extracted_res($name) $ohms
}
set res_targets [lmap net $nets {
  set name [get_full_name $net]
  if {![info exists extracted_res($name)]} {
    utl::error FLW 1002 "the net $name has no extracted resistance"
  }
  set extracted_res($name)
}]
set vias [lsearch -all -inline [dict keys $start] *Via*]
set res_groups [list $vias]
set res_factors [fit_shares $res_groups r net_resistance $res_targets]
foreach group $res_groups {
  set factor [expr {[dict exists $res_factors [lindex $group 0]] ? [dict get $res_factors [lindex $group 0]] : 1.0}]
  foreach name $group {
    dict set fitted $name r [expr {[dict get $start $name r] * $factor}]
  }
}

# timing: the router routes the nets of late paths and the clocks with more room than the average net.
# On the layout of run 013 the nets of the 200 worst paths extract 11% under their estimate from the values
# that fit all nets, and the clock nets 14%; the same global routes, routed again without timing, left 15
# of their own 200 worst ends 0.2 to 0.47 ns under the estimate instead (run 014). The fit of all nets is therefore
# scaled per layer for the slack of the reference's worst setup ends: the scales go where the largest
# slack difference is least, by coordinate search on the estimate itself, while the overall capacitance
# stays within the band around extraction.
set band $::env(RC_FIT_CAP_BAND)
set least_scale $::env(RC_FIT_SCALE_LOW)
set most_scale $::env(RC_FIT_SCALE_HIGH)
set cap_total [tcl::mathop::+ {*}$cap_targets]
proc timing_error {values} {
  global ends extracted_slack cap_total
  apply_layers $values
  estimate_parasitics -global_routing
  set worst 0.0
  set sum 0.0
  foreach {name end} $ends {
    set slack [end_slack $end]
    if {$slack eq ""} {
      utl::error FLW 1009 "the end $name is unconstrained in the estimate"
    }
    set difference [expr {abs($slack - $extracted_slack($name))}]
    set worst [expr {max($worst, $difference)}]
    set sum [expr {$sum + $difference}]
  }
  set error [expr {100.0 * ([tcl::mathop::+ {*}[net_caps]] - $cap_total) / $cap_total}]
  return [list $worst [expr {$sum / ([llength $ends] / 2)}] $error]
}
proc scaled {values scales} {
  dict for {name factor} $scales {
    dict set values $name c [expr {[dict get $values $name c] * $factor}]
  }
  return $values
}
proc better {trial best} {
  global band
  if {abs([lindex $trial 2]) > $band} {
    return 0
  }
  return [expr {[lindex $trial 0] < [lindex $best 0] - 1e-4 ||
    (abs([lindex $trial 0] - [lindex $best 0]) <= 1e-4 && [lindex $trial 1] < [lindex $best 1] - 1e-5)}]
}
set timing_layers [dict keys $cap_factors]
set scales {}
foreach name $timing_layers {
  dict set scales $name 1.0
}
set best [timing_error $fitted]
utl::info FLW 1010 [format "fit of all nets: worst slack difference %.3f ns, mean %.3f ns, capacitance %+.1f%%" {*}$best]
if {abs([lindex $best 2]) > $band} {
  utl::error FLW 1011 [format "the fit of all nets is %+.1f%% off extraction, outside the band of %.1f%%" \
    [lindex $best 2] $band]
}
set trials 0
foreach step {0.08 0.04 0.02 0.01} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach name $timing_layers {
      foreach sign {1 -1} {
        set trial_scales $scales
        set factor [expr {[dict get $scales $name] + $sign * $step}]
        if {$factor < $least_scale - 1e-9 || $factor > $most_scale + 1e-9} continue
        dict set trial_scales $name $factor
        set trial [timing_error [scaled $fitted $trial_scales]]
        incr trials
        if {[better $trial $best]} {
          set scales $trial_scales
          set best $trial
          set moved 1
        }
      }
    }
  }
}
set fitted [scaled $fitted $scales]
foreach name $timing_layers {
  set factor [dict get $scales $name]
  if {abs($factor - $least_scale) < 1e-9 || abs($factor - $most_scale) < 1e-9} {
    utl::warn FLW 1012 [format "%s ends its timing scale on a bound (x%.2f)" $name $factor]
  }
}
utl::info FLW 1013 [format "timing scales %s after %d trials: worst slack difference %.3f ns, mean %.3f ns, capacitance %+.1f%%" \
  [join [lmap name $timing_layers {format "%s x%.2f" $name [dict get $scales $name]}] {, }] $trials {*}$best]

# placement estimate: resistance and capacitance along x and y are the means of the fitted layers in that
# direction, weighted by their global-route length; one common factor on the capacitance then makes the
# placement estimate's total agree with the global-route estimate
set wires {}
foreach direction {h v} {
  set sum 0.0
  foreach key {r c} {
    set weighted($key) 0.0
  }
  foreach name [array names length] {
    set horizontal [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
    if {$horizontal == ($direction eq "h")} {
      set sum [expr {$sum + $length($name)}]
      foreach key {r c} {
        set weighted($key) [expr {$weighted($key) + $length($name) * [dict get $fitted $name $key]}]
      }
    }
  }
  foreach key {r c} {
    dict set wires $direction $key [expr {$weighted($key) / $sum}]
  }
}
apply_layers $fitted
estimate_parasitics -global_routing
set global_route_total [tcl::mathop::+ {*}[net_caps]]
apply_wires $wires
estimate_parasitics -placement
set wire_common [expr {$global_route_total / [tcl::mathop::+ {*}[net_caps]]}]
foreach direction {h v} {
  dict set wires $direction c [expr {[dict get $wires $direction c] * $wire_common}]
}

# fitted RC and its figures
set channel [open $::env(RC_FIT_RESULT) w]
puts $channel "# Generated by flow/rc_fit.tcl (make rc-fit) from [file tail $::env(RC_FIT_DB)] and the OpenRCX extraction of the"
puts $channel "# routed block with [file tail $::env(RC_FIT_RULES)]; do not edit. The capacitance is the nominal fit times $scale,"
puts $channel "# sign-off's factor at the slow corner, and serves every corner, since the router's global-route estimate"
puts $channel "# leaves its own routes when the corners differ. Each line ends with its factors on the rules' (layers)"
puts $channel "# and the LEF's (vias) resistance and on the capacitance of the platform's setRC.tcl. The layers'"
puts $channel [format "# capacitance is the fit of all nets scaled for the slack of the %d worst setup ends (%s)." \
  [expr {[llength $ends] / 2}] [join [lmap name $timing_layers {format "%s x%.2f" $name [dict get $scales $name]}] {, }]]
foreach name [dict keys $fitted] {
  set kind [expr {[string match *Via* $name] ? "-via" : "-layer"}]
  set line [format "set_layer_rc %s %s -resistance %.5E" $kind $name [dict get $fitted $name r]]
  set note [format "R x%.3f" [expr {[dict get $fitted $name r] / [dict get $start $name r]}]]
  if {[dict exists $fitted $name c]} {
    append line [format " -capacitance %.5E" [expr {[dict get $fitted $name c] * $scale}]]
    append note [format ", C x%.3f" [expr {[dict get $fitted $name c] / [dict get $start $name c]}]]
  }
  puts $channel "$line ;# $note"
}
foreach kind {signal clock} {
  puts $channel [format "set_wire_rc -%s -h_resistance %.5E -h_capacitance %.5E -v_resistance %.5E -v_capacitance %.5E" \
    $kind [dict get $wires h r] [expr {[dict get $wires h c] * $scale}] [dict get $wires v r] \
    [expr {[dict get $wires v c] * $scale}]]
}
close $channel

foreach name [dict keys $fitted] {
  utl::info FLW 986 [format "%s: resistance %.4f ohm%s (x%.3f)%s" $name [expr {[dict get $fitted $name r] * 1000}] \
    [expr {[string match *Via* $name] ? "" : " per um"}] [expr {[dict get $fitted $name r] / [dict get $start $name r]}] \
    [expr {[dict exists $fitted $name c] ? [format ", nominal capacitance %.4f fF per um (x%.3f)" \
      [expr {[dict get $fitted $name c] * 1000}] [expr {[dict get $fitted $name c] / [dict get $start $name c]}]] : ""}]]
}
foreach direction {h v} {
  utl::info FLW 987 [format "placement wires along %s: resistance %.4f ohm per um, nominal capacitance %.4f fF per um" \
    [expr {$direction eq "h" ? "x" : "y"}] [expr {[dict get $wires $direction r] * 1000}] \
    [expr {[dict get $wires $direction c] * 1000}]]
}
source $::env(RC_FIT_RESULT)
estimate_parasitics -global_routing
write_nets $out.nets
write_ends $out.ends $ends
utl::info FLW 989 "fitted RC in $::env(RC_FIT_RESULT)"
