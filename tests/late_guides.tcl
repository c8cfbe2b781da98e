read_db $::env(ROUTE_DB)
set block [ord::get_db_block]

# every signal net must hold the global routes that the estimate reads
set bare {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr nets
  if {[llength [$net getGuides]] == 0} {
    lappend bare [$net getName]
  }
}
if {[llength $bare] > 0} {
  utl::error FLW 1021 "[llength $bare] of $nets signal nets hold no global routes in $::env(ROUTE_DB), such as [lrange $bare 0 2]"
}
utl::info FLW 1022 "all $nets signal nets hold global routes in $::env(ROUTE_DB)"
