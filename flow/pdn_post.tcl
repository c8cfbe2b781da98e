# each supply in one piece, from the Metal1 rails and the memories' pins up to the TopMetal1 pins
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 945 "supply $net is not in one piece"
  }
}
