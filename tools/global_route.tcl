# sourced by flow/global_route_pre.tcl before global route
source [file join [file dirname [info script]] estimate.tcl]

# long nets keep to the upper layers, where detailed routing puts them anyway, so that the global routes'
# layers and estimate are those of the routed block
set block [ord::get_db_block]
set reach [expr {$::env(LONG_NET_LENGTH) * [$block getDbUnitsPerMicron]}]
set long {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $reach} {
    lappend long [$net getName]
  }
}
utl::info FLW 1010 "[llength $long] nets reach over $::env(LONG_NET_LENGTH) um and keep to $::env(LONG_NET_LAYERS)"
set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $long]
