# keep-outs: no rows under a macro and its halo or in the channels between buffers, and lower cell density
# beside the maps

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $micron)}]

# A channel's row pieces are narrower than the channel less one halo, and are cut with the halos. With
# no rows there, the rails and their via stacks to the TopMetal1 straps leave the channel, and its
# Metal2 and Metal4 tracks are free for the north-south buses.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width [expr {$::env(MACRO_CHANNEL) - $::env(MACRO_HALO)}]

# the channels stay blocked as well, so that no repair buffer is legalized into them
set buffers {}
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend memories [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] eq $::env(BUFFER_MACRO)} {
    dict lappend buffers [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set channels 0
dict for {y boxes} $buffers {
  set boxes [lsort -integer -index 0 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] -> west_end bottom top
    lassign [lindex $boxes $index] east_start
    odb::dbBlockage_create $block [expr {$west_end + $halo}] $bottom [expr {$east_start - $halo}] $top
    incr channels
  }
}
utl::info FLW 940 "blockages over $channels channels"

# The transmitters' gearboxes gather beside the maps' inner sides, where the map blocks Metal2 to Metal4 and
# every vertical wire of the cluster runs past its corner. Cells may fill only part of a strip along
# that side, so that the cluster spreads into the band.
set width [expr {round($::env(MAP_SIDE_WIDTH) * $micron)}]
set sides 0
foreach memory $memories {
  lassign $memory inst x1 y1 x2 y2
  if {[[$inst getMaster] getName] ne $::env(MAP_MACRO)} continue
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  if {$x1 > $centre} {
    set west [expr {$x1 - $halo - $width}]
    set east [expr {$x1 - $halo}]
  } else {
    set west [expr {$x2 + $halo}]
    set east [expr {$x2 + $halo + $width}]
  }
  set strip [odb::dbBlockage_create $block $west [expr {$y1 - $halo}] $east [expr {$y2 + $halo}]]
  $strip setMaxDensity $::env(MAP_SIDE_DENSITY)
  incr sides
}
utl::info FLW 941 "$sides map sides at $::env(MAP_SIDE_DENSITY)% density over $::env(MAP_SIDE_WIDTH) um"

# The read data of an uplink buffer leaves along its whole pin edge and converges on the capture registers
# near its middle, and a map's pins reach to its corners, so the rows in front of these pin edges keep a
# deeper strip free of cells for the escapes. In front of the downlink buffers the same strip pushed the
# band's logic against the downlink map.
set keepout [expr {round($::env(PIN_EDGE_KEEPOUT) * $micron)}]
set corner [expr {round($::env(MAP_CORNER_KEEPOUT) * $micron)}]
set row_y [$core yMin]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set edges 0
foreach memory [expr {$keepout > 0 ? $memories : {}}] {
  lassign $memory inst x1 y1 x2 y2
  set chosen 0
  foreach entry $::env(PIN_EDGE_KEEPOUT_MACROS) {
    lassign [split $entry :] pattern orient
    if {[string match $pattern [[$inst getMaster] getName]] && [$inst getOrient] eq $orient} {
      set chosen 1
    }
  }
  if {!$chosen} continue
  # A map's strip also covers the rows over both ends of its halo: cells there, diagonal to the map's
  # corner, drew the gearbox's vertical wires past that corner, through the gcell that the map covers in
  # part (run 013).
  set west $x1
  set east $x2
  if {[[$inst getMaster] getName] eq $::env(MAP_MACRO)} {
    set west [expr {$x1 - $halo - $corner}]
    set east [expr {$x2 + $halo + $corner}]
  }
  # the far edge goes out to a whole row, since the legalizer keeps a cell in a row that a blockage
  # covers only in part
  if {[$inst getOrient] eq "MX"} {
    set far [expr {$y2 + $halo + $keepout}]
    set far [expr {$row_y + int(ceil(double($far - $row_y) / $row_step)) * $row_step}]
    odb::dbBlockage_create $block $west [expr {$y2 + $halo}] $east $far
  } else {
    set far [expr {$y1 - $halo - $keepout}]
    set far [expr {$row_y + int(floor(double($far - $row_y) / $row_step)) * $row_step}]
    odb::dbBlockage_create $block $west $far $east [expr {$y1 - $halo}]
  }
  incr edges
}
utl::info FLW 942 "$edges pin edges kept free for $::env(PIN_EDGE_KEEPOUT) um beyond the halo"
