# core outline from the synthesized netlist: standard cells (flip-flops at the size of their scan twins)
# and macros over the core at the target utilization, long side east-west

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set scan_size {}
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    utl::error FLW 901 "scan flip-flop $scan is not in the libraries"
  }
  dict set scan_size $plain [expr {double([$master getWidth]) * [$master getHeight]}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $scan_size [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $scan_size [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area / $micron / $micron}]
set macro_area [expr {$macro_area / $micron / $micron}]

# core size, snapped up to whole sites and rows
set site [[$db findMaster $scan] getSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set core_area [expr {($cell_area + $macro_area) / $::env(OUTLINE_UTILIZATION)}]
set width [expr {sqrt($core_area * $::env(OUTLINE_ASPECT))}]
set height [expr {$width / $::env(OUTLINE_ASPECT)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# a released outline stands: the core keeps its size, whatever the synthesized area would ask for
if {[info exists ::env(OUTLINE_CORE)] && $::env(OUTLINE_CORE) ne ""} {
  utl::info FLW 904 [format "outline: the synthesized area alone would give a core of %.2f x %.2f um" $width $height]
  lassign $::env(OUTLINE_CORE) width height
  if {abs(round($width / $site_width) * $site_width - $width) > 1e-6
      || abs(round($height / $row_height) * $row_height - $height) > 1e-6} {
    utl::error FLW 905 "the fixed core $width x $height um is not a whole number of sites and rows"
  }
}

lassign $::env(OUTLINE_MARGIN) margin_x margin_y
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

utl::info FLW 902 [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.3f mm2), utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {$width * $height / 1e6}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# The revision's tie cells and their nets are kept whole, so that a metal-only change can move a bit to the spare
# tie cell beside it. Without this the tie repair gave every load its own tie cell and removed the kept ones.
set revision_ties 0
foreach inst [$block getInsts] {
  if {![string match {u_cfg.gen_revision*} [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr revision_ties
}
if {$revision_ties != 16} {
  utl::error FLW 903 "$revision_ties revision tie cells in the netlist, not 16"
}
