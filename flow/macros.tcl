# macro rows: uplink buffers at R0 (pins south) under the north strip, downlink buffers at MX (pins north)
# over the south strip, slice 0 nearest the transmitter that reads it first; each map in the central band
# near its transmitter, pins towards the band's centre line

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# find the macros by master and hierarchy, whatever the separator; the first number under a buffer is
# its slice (u_buf0 or gen_slice[0].u_buf alike)
set buffers {}
set maps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_(dl|ul)_buf[./][^0-9]*([0-9]+).*[./]u_mem$} $name -> direction slice]
      && [$master getName] eq $::env(BUFFER_MACRO)} {
    dict set buffers $direction $slice $inst
  } elseif {[regexp {^u_(dl|ul)_map[./].*u_mem$} $name -> direction]
      && [$master getName] eq $::env(MAP_MACRO)} {
    dict set maps $direction $inst
  } else {
    utl::error FLW 930 "macro $name ([$master getName]) has no place in the floorplan"
  }
}
foreach direction {dl ul} {
  if {![dict exists $maps $direction]} {
    utl::error FLW 931 "no map macro for $direction"
  }
  for {set slice 0} {$slice < 3} {incr slice} {
    if {![dict exists $buffers $direction $slice]} {
      utl::error FLW 932 "no buffer macro for $direction slice $slice"
    }
  }
}

set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_step [$row_height getHeight]
set site_step [$row_height getWidth]
set buffer_master [[dict get $buffers ul 0] getMaster]
set map_master [[dict get $maps ul] getMaster]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
set map_width [$map_master getWidth]
set map_height [$map_master getHeight]
set channel [dbu $::env(MACRO_CHANNEL)]

# snap to whole sites across and whole rows up, counted from the core's corner
proc snap {value origin step direction} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  return [expr {$origin + round($steps) * $step}]
}

# one row of three buffers, centred east-west, the same for both rows
set row_width [expr {3 * $buffer_width + 2 * $channel}]
set core_width [expr {[$core xMax] - [$core xMin]}]
if {$row_width > $core_width} {
  utl::error FLW 933 [format "macro row of %.1f um does not fit a core %.1f um wide" \
    [expr {double($row_width) / $micron}] [expr {double($core_width) / $micron}]]
}
set row_x [snap [expr {[$core xMin] + ($core_width - $row_width) / 2}] [$core xMin] $site_step down]
set pitch [expr {$buffer_width + $channel}]
set pitch [expr {int(ceil(double($pitch) / $site_step)) * $site_step}]

set ul_y [snap [expr {[$core yMax] - [dbu $::env(MACRO_NORTH_STRIP)] - $buffer_height}] [$core yMin] $row_step down]
set dl_y [snap [expr {[$core yMin] + [dbu $::env(MACRO_SOUTH_STRIP)]}] [$core yMin] $row_step up]
set band [expr {$ul_y - ($dl_y + $buffer_height)}]
set map_gap [dbu $::env(MACRO_MAP_GAP)]
if {$map_gap + $map_height > $band} {
  utl::error FLW 934 [format "central band of %.1f um is too low for the maps" [expr {double($band) / $micron}]]
}

proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 935 [format "%s %s at %.2f %.2f" [$inst getName] $orient \
    [expr {double([$box xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    [expr {double([$box yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# uplink row: ul_buf0 at the west end; downlink row: dl_buf0 at the east end
for {set slice 0} {$slice < 3} {incr slice} {
  put_macro [dict get $buffers ul $slice] [expr {$row_x + $slice * $pitch}] $ul_y R0
  put_macro [dict get $buffers dl $slice] [expr {$row_x + (2 - $slice) * $pitch}] $dl_y MX
}

# maps: uplink map under the west end of the uplink row, downlink map over the east end of the downlink row
set ul_map_y [snap [expr {$ul_y - $map_gap - $map_height}] [$core yMin] $row_step down]
set dl_map_y [snap [expr {$dl_y + $buffer_height + $map_gap}] [$core yMin] $row_step up]
set dl_map_x [snap [expr {$row_x + 2 * $pitch + $buffer_width - $map_width}] [$core xMin] $site_step down]
put_macro [dict get $maps ul] $row_x $ul_map_y R0
put_macro [dict get $maps dl] $dl_map_x $dl_map_y MX
