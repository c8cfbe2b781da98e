# pins and obstructions of a block's abstract, as OpenROAD reads it beside the technology LEF

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)

set master [[ord::get_db] findMaster $::env(CHECK_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 960 "no macro $::env(CHECK_CELL) in $::env(CHECK_LEF)"
}

proc layer_names {boxes} {
  set names {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    lappend names [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  }
  lsort -unique $names
}

set channel [open $::env(CHECK_PINS) w]
puts $channel "macro [$master getName] [$master getType]"
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  puts $channel "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [layer_names $boxes]"
}
puts $channel "obstruction [layer_names [$master getObstructions]]"
close $channel
