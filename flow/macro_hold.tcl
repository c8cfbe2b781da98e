# the memories' clock pins take a wider hold uncertainty while hold is repaired, in place of the clock's own:
# extraction took up to 0.08 ns off the hold slack of their data inputs against the estimates, and the
# flow's SDC leaves the stage as it came

proc memory_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $::env(MACRO_CLOCK_PINS) {
      lappend pins [get_pins "[$inst getName]/$pin"]
    }
  }
  return $pins
}

proc widen_memory_hold {} {
  set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) [memory_clock_pins]
}

proc restore_memory_hold {} {
  unset_clock_uncertainty -hold [memory_clock_pins]
}
