# setup and hold before detailed placement, so that placement timing already holds what the repairs after
# the tree would otherwise add to its paths. Setup is repaired to the placement margin with the clocks at
# their latencies at slow, and hold with them at their latencies at fast. Delay cells go mainly to the
# memories' inputs, whose hold at fast needs up to 0.46 ns, and to the scan inputs.

set here [file dirname [info script]]
source $here/place_clock.tcl
source $here/macro_hold.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_size_down -skip_buffer_removal -skip_pin_swap \
  -match_cell_footprint -verbose

foreach {clock latency} $::env(PLACE_FAST_CLOCK_LATENCY) {
  set_clock_latency $latency [get_clocks $clock]
}
set_clock_latency $::env(PLACE_FAST_MACRO_CLOCK_LATENCY) [memory_clock_pins]
widen_memory_hold
unset_dont_use $::env(HOLD_FIX_CELLS)
repair_timing -hold -hold_margin $::env(PLACE_HOLD_MARGIN) -match_cell_footprint -verbose
set_dont_use $::env(HOLD_FIX_CELLS)
restore_memory_hold
