# ports and arcs of a block's timing view, as OpenSTA reads it

read_liberty $::env(CHECK_LIB)

set cells [get_lib_cells */$::env(CHECK_CELL)]
if {[llength $cells] != 1} {
  error "[llength $cells] cells named $::env(CHECK_CELL) in $::env(CHECK_LIB)"
}
set cell [lindex $cells 0]

set channel [open $::env(CHECK_PORTS) w]
puts $channel "cell [get_full_name $cell]"
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus]} continue
  puts $channel "port [get_name $port] [get_property $port direction] [get_property $port is_clock]"
}

# the role of an arc may hold spaces, so it ends the line; the clock tree's latency arcs have no start pin
set unbound 0
foreach arcs [$cell timing_arc_sets] {
  set from [$arcs from]
  set to [$arcs to]
  if {$from eq "NULL" || $to eq "NULL"} {
    incr unbound
    continue
  }
  puts $channel "arc [$from name] [$to name] [$arcs role]"
}
puts $channel "unbound $unbound"
close $channel
