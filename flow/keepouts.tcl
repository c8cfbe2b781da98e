# keep-outs: no rows under a macro and its halo, and blockages over the channels between buffers, which
# are kept for north-south wiring; a soft blockage there still took logic cells at legalization

set block [ord::get_db_block]
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![string match RM_IHPSG13_1P_512x64_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set channels 0
dict for {y boxes} $rows {
  set boxes [lsort -integer -index 0 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] -> west_end bottom top
    lassign [lindex $boxes $index] east_start
    set blockage [odb::dbBlockage_create $block [expr {$west_end + $halo}] $bottom [expr {$east_start - $halo}] $top]
    incr channels
  }
}
utl::info FLW 940 "blockages over $channels channels"
