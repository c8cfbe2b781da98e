# a buffer at every signal port that has none yet: the scan ports, which were unconnected or tied when
# the ports were buffered, and inputs under case analysis, which port buffering passes over.
# Clock ports are left to the clock tree.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 970 "port buffer $::env(PORT_BUFFER_CELL) is not in the libraries"
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

proc place_at_port {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name in $::env(SCAN_CLOCKS)} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  set plain [regsub -all {[^A-Za-z0-9_]} $name _]

  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} continue
    set inner [odb::dbNet_create $block "port_${plain}_buffered"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $buffer_master "port_${plain}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} continue
    set inner [odb::dbNet_create $block "port_${plain}_unbuffered"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $buffer_master "port_${plain}_buffer"]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  place_at_port $buffer $bterm
  incr added
}
global_connect
utl::info FLW 971 "added $added port buffers"
