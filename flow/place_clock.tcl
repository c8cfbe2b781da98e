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

# ports bounded by set_max_delay -ignore_clock_latency: once the tree is built their budget counts from
# the reference register's clock arrival, which that option leaves in, so their late input delays take
# the clock's latency here, once in a session
if {![info exists ::place_port_latency]} {
  set ::place_port_latency 1
  set channel [file tempfile constraints .sdc]
  close $channel
  write_sdc $constraints
  set channel [open $constraints]
  set text [string map [list "\\\n" ""] [read $channel]]
  close $channel
  file delete $constraints

  set bounded_ports {}
  foreach line [split $text \n] {
    if {[regexp {^set_max_delay -ignore_clock_latency .*-from (.*)$} $line -> from]} {
      lappend bounded_ports {*}[regexp -all -inline {get_ports \{[^\}]+\}} $from]
    }
  }
  set latencies [dict create {*}$::env(PLACE_CLOCK_LATENCY)]
  foreach line [split $text \n] {
    if {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[(get_ports \{[^\}]+\})\]$} $line \
        -> delay clock port] && $port in $bounded_ports && [dict exists $latencies $clock]} {
      set_input_delay [expr {$delay + [dict get $latencies $clock]}] -clock $clock -max [{*}$port]
    }
  }
}
