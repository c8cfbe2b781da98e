proc fail {message} {
  puts stderr "buffer_report: $message"
  exit 1
}

# inputs
foreach name {BUFFER_DB BUFFER_SPEF BUFFER_SDC BUFFER_LIBS BUFFER_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set layout $::env(BUFFER_DB)
set inputs [concat [list $layout $::env(BUFFER_SPEF) $::env(BUFFER_SDC)] $::env(BUFFER_LIBS)]
if {[string match *.def $layout]} {
  if {![info exists ::env(BUFFER_LEFS)] || [string trim $::env(BUFFER_LEFS)] eq ""} {
    fail "a DEF layout needs BUFFER_LEFS (technology LEF first)"
  }
  lappend inputs {*}$::env(BUFFER_LEFS)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set start [clock milliseconds]

# layout and libraries
# A database that the router wrote carries a newer schema than openroad reads, so such a layout is
# passed as its DEF with the LEFs.
if {[string match *.def $layout]} {
  foreach lef $::env(BUFFER_LEFS) {
    read_lef $lef
  }
  read_def $layout
} elseif {[catch {read_db $layout} message]} {
  fail "cannot read $layout ($message); pass the layout's DEF and BUFFER_LEFS instead"
}
foreach lib $::env(BUFFER_LIBS) {
  read_liberty $lib
}

# timing at the slow corner on extracted parasitics
read_sdc $::env(BUFFER_SDC)
read_spef $::env(BUFFER_SPEF)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 3
array set scene_keys {}
set scene [sta::parse_scene_or_default scene_keys]

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

# slope of each cell's output transition against its load, fitted over the block's own nets
set sums {}
foreach net [get_nets *] {
  set driver [lindex [sta::net_driver_pins $net] 0]
  if {$driver eq "" || [get_property $driver is_port]} continue
  set slew [get_property $driver slew_max]
  if {![string is double $slew] || abs($slew) > 1e20} continue
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  set load [sta::capacitance_sta_ui [$net capacitance $scene max]]
  if {![dict exists $sums $cell]} {
    dict set sums $cell {0 0 0 0 0}
  }
  lassign [dict get $sums $cell] count sum_load sum_slew sum_load2 sum_product
  dict set sums $cell [list [incr count] [expr {$sum_load + $load}] [expr {$sum_slew + $slew}] \
    [expr {$sum_load2 + $load * $load}] [expr {$sum_product + $load * $slew}]]
}
set slopes {}
dict for {cell values} $sums {
  lassign $values count sum_load sum_slew sum_load2 sum_product
  set spread [expr {$count * $sum_load2 - $sum_load * $sum_load}]
  if {$count >= 20 && $spread > 0} {
    dict set slopes $cell [expr {($count * $sum_product - $sum_load * $sum_slew) / $spread}]
  }
}

proc net_fanout {net} {
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] \
    + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}
}

proc number {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} { return "" }
  return [format %.4f $value]
}

proc buffer_class {name} {
  foreach {pattern class} {
    {^load_slew}           load_slew
    {^rebuffer}            rebuffer
    {^split}               split
    {^fanout}              fanout
    {^hold}                hold
    {^input[0-9]}          input
    {^output[0-9]}         output
    {^port_.*_buffer$}     port
    {^wire}                wire
    {^_[0-9]+_$}           synthesis
    {^(clkbuf|macro_clock)} clock
    {^clkgate}             clkgate
  } {
    if {[regexp $pattern $name]} { return $class }
  }
  return other
}

# one row per buffer and delay cell
set buffers [get_cells -quiet -filter "ref_name=~sg13g2_buf_*" *]
lappend buffers {*}[get_cells -quiet -filter "ref_name=~sg13g2_dlygate*" *]
if {[llength $buffers] == 0} {
  fail "no buffer in $layout"
}

set channel [open $::env(BUFFER_OUT) w]
puts $channel [join {name master class slack_ns in_slew_ns out_slew_ns load_pf fanout reset clock_net \
  input_net driver driver_cell driver_slew_ns driver_load_pf driver_fanout added_load_pf unbuffered_slew_ns \
  unbuffered_fanout} \t]
set unconnected 0
foreach cell $buffers {
  set name [get_full_name $cell]
  # spare cells drive nothing and are not data buffers
  if {[string match spare_* $name]} {
    incr unconnected
    continue
  }
  set master [get_property $cell ref_name]
  set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
  set in_net [get_nets -quiet -of_objects $input]
  set out_net [get_nets -quiet -of_objects $output]
  if {$in_net eq "" || $out_net eq ""} {
    incr unconnected
    continue
  }

  set slack [get_property $output slack_max]
  set out_slew [get_property $output slew_max]
  set load [sta::capacitance_sta_ui [$out_net capacitance $scene max]]
  set fanout [net_fanout $out_net]
  set reset 0
  foreach pin [get_pins -quiet -of_objects $out_net -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
      set reset 1
      break
    }
  }
  set clock_net [dict exists $clock_nets [get_full_name $out_net]]

  # driver of the input net
  set driver [lindex [sta::net_driver_pins $in_net] 0]
  set driver_name ""
  set driver_cell ""
  set driver_slew ""
  set driver_load [sta::capacitance_sta_ui [$in_net capacitance $scene max]]
  set driver_fanout [net_fanout $in_net]
  if {$driver ne ""} {
    if {[get_property $driver is_port]} {
      set driver_name [get_full_name $driver]
      set driver_cell port
    } else {
      set driver_name [get_full_name [get_cells -of_objects $driver]]
      set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    }
    set driver_slew [get_property $driver slew_max]
  }

  # Without the buffer the driver would take its loads and output wire in place of its input pin. Its
  # transition grows by its cell's fitted slope; for a port or a rare cell it is scaled with the load,
  # which overstates it.
  set unbuffered ""
  set added_load [expr {$load - [get_property [get_lib_pins $master/[get_property $input lib_pin_name]] capacitance]}]
  if {[dict exists $slopes $driver_cell]} {
    set unbuffered [expr {$driver_slew + [dict get $slopes $driver_cell] * $added_load}]
  } elseif {$driver_slew ne "" && $driver_load > 0} {
    set unbuffered [expr {$driver_slew * ($driver_load + $added_load) / $driver_load}]
  }

  puts $channel [join [list $name $master [buffer_class $name] [number $slack] \
    [number [get_property $input slew_max]] [number $out_slew] [number $load] $fanout $reset $clock_net \
    [get_full_name $in_net] $driver_name $driver_cell [number $driver_slew] [number $driver_load] $driver_fanout \
    [number $added_load] [number $unbuffered] \
    [expr {$driver_fanout - 1 + $fanout}]] \t]
}
close $channel

set rows [expr {[llength $buffers] - $unconnected}]
if {$rows == 0} {
  fail "no connected buffer in $layout"
}
utl::info FLW 1120 "$rows buffers in $::env(BUFFER_OUT), $unconnected unconnected left out, [format %.1f \
  [expr {([clock milliseconds] - $start) / 1000.0}]] s"
