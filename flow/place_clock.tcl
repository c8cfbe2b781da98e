# clocks of placement timing: ideal, at the latencies that the tree will give. The registers' clocks
# arrive at the tree's mean, from which the port budgets count once the tree is built, and the memories'
# clock pins earlier, as their own tree hangs near the register tree's root.

foreach {clock latency} $::env(PLACE_CLOCK_LATENCY) {
  set_clock_latency $latency [get_clocks $clock]
}

set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $::env(MACRO_CLOCK_PINS) {
    lappend memory_clock_pins [get_pins "[$inst getName]/$pin"]
  }
}
if {[llength $memory_clock_pins]} {
  set_clock_latency $::env(PLACE_MACRO_CLOCK_LATENCY) $memory_clock_pins
}
