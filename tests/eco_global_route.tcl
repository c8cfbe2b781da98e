read_db $::env(ROUTE_DB)
set block [ord::get_db_block]

# every signal net must hold the global routes that the checks estimate from
set bare {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] == 0} {
    lappend bare [$net getName]
  }
}
if {[llength $bare] > 0} {
  utl::error FLW 1021 "[llength $bare] signal nets hold no global routes in $::env(ROUTE_DB), such as [lindex $bare 0]"
}
utl::info FLW 1021 "every signal net holds global routes in $::env(ROUTE_DB)"

# a fresh global route: wires and fill off, so that the router starts from the placement as the global
# route stage did
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
remove_fillers

# the stock flow's arguments; the layer adjustments and routing layers are those the floorplan stored
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
write_db $::env(ROUTE_OUT)

set adjustments {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getLayerAdjustment] > 0} {
    lappend adjustments [format "%s %.2f" [$layer getName] [$layer getLayerAdjustment]]
  }
}
utl::info FLW 1020 "fresh global routes of [llength [$block getNets]] nets, $wires routed wires taken off, adjustments [join $adjustments {, }]"
