# pins by edge: upstream link west, downstream link east, front end north, test, BIST, frame and reset south.
# Each edge is filled in the order given, evenly spread, on the routing tracks.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_x0 [expr {double([$die xMin]) / $micron}]
set ::die_y0 [expr {double([$die yMin]) / $micron}]
set ::die_x1 [expr {double([$die xMax]) / $micron}]
set ::die_y1 [expr {double([$die yMax]) / $micron}]
set die_x0 $::die_x0
set die_y0 $::die_y0
set die_x1 $::die_x1
set die_y1 $::die_y1

# bus bits in index order, then single ports
proc ports_like {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list [regsub {\[\d+\]$} $name ""] $index $name]
    }
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] { lindex $entry 2 }]
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports_like $pattern]
  }
  return $names
}

# spread names along an edge from start to end (um), on a grid of pitch, skipping taken places
proc spread {names start end pitch} {
  set count [llength $names]
  set places {}
  if {$count == 0} { return $places }
  set step [expr {($end - $start) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set place [expr {$start + ($index + 0.5) * $step}]
    lappend places [expr {round($place / $pitch) * $pitch}]
  }
  return $places
}

set ::placed_pins {}
proc put_pins {names places edge} {
  global die_x0 die_y0 die_x1 die_y1 placed_pins
  foreach name $names place $places {
    switch $edge {
      west  { place_pin -pin_name $name -layer Metal3 -location [list $die_x0 $place] -pin_size {1.0 0.2} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer Metal3 -location [list $die_x1 $place] -pin_size {1.0 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -location [list $place $die_y0] -pin_size {0.2 1.0} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer Metal2 -location [list $place $die_y1] -pin_size {0.2 1.0} -force_to_die_boundary }
    }
    lappend placed_pins $name
  }
}

set middle_y [expr {($die_y0 + $die_y1) / 2}]
set middle_x [expr {($die_x0 + $die_x1) / 2}]
set keep_clear 20.0

# west: transmit to the north (uplink row), receive to the south (downlink row), clock at mid-height
put_pins {clk} [list [expr {round($middle_y / 0.42) * 0.42}]] west
set names [ports_of {up_rx_valid up_rx_k* up_rx_data*}]
put_pins $names [spread $names $die_y0 [expr {$middle_y - $keep_clear}] 0.42] west
set names [ports_of {up_tx_data* up_tx_k* up_tx_valid}]
put_pins $names [spread $names [expr {$middle_y + $keep_clear}] $die_y1 0.42] west

# east: receive to the uplink row, transmit from the downlink row, receive clock and reset at mid-height
put_pins {dn_rx_clk dn_rx_rst_n} [list [expr {round($middle_y / 0.42) * 0.42}] [expr {round(($middle_y - 4.2) / 0.42) * 0.42}]] east
set names [ports_of {dn_tx_valid dn_tx_k* dn_tx_data*}]
put_pins $names [spread $names $die_y0 [expr {$middle_y - $keep_clear}] 0.42] east
set names [ports_of {dn_rx_data* dn_rx_k* dn_rx_valid}]
put_pins $names [spread $names [expr {$middle_y + $keep_clear}] $die_y1 0.42] east

# north: hits to the front end west, where the address decision is taken; front end in to the east
set names [ports_of {loc_out_data* loc_out_valid loc_out_ready}]
put_pins $names [spread $names $die_x0 $middle_x 0.48] north
set names [ports_of {loc_in_data* loc_in_valid loc_in_ready}]
put_pins $names [spread $names $middle_x $die_x1 0.48] north

# south: each chain's scan pins near its own part of the core, the rest between them
set chains [llength [ports_like "$::env(SCAN_IN_PORT)*"]]
set scan_places {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {$die_x0 + ($die_x1 - $die_x0) * ($chain + 0.5) / $chains}]
  put_pins [list "$::env(SCAN_IN_PORT)\[$chain\]" "$::env(SCAN_OUT_PORT)\[$chain\]"] \
    [list [expr {round(($centre - 2.4) / 0.48) * 0.48}] [expr {round(($centre + 2.4) / 0.48) * 0.48}]] south
  lappend scan_places $centre
}
set names [ports_of {frm_sync frm_rx cfg_node_addr* rst_n bist_start bist_done bist_fail* dft_scan_en dft_test_mode}]
set places {}
set start [expr {$die_x0 + ($die_x1 - $die_x0) / $chains}]
set end [expr {$die_x1 - ($die_x1 - $die_x0) / $chains}]
foreach place [spread $names $start $end 0.48] {
  foreach centre $scan_places {
    if {abs($place - $centre) < 8.0} {
      set place [expr {$place + 9.6}]
    }
  }
  lappend places $place
}
put_pins $names $places south

# every port must have found its edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $::placed_pins} {
    utl::error FLW 910 "port [$bterm getName] has no edge"
  }
}
utl::info FLW 911 "placed [llength $::placed_pins] pins by edge"
