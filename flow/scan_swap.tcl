# every flip-flop becomes its scan twin; the scan enable goes to every twin now, the scan data once
# cells have places. The twin keeps the name, the connections and the place of the flip-flop.

set block [ord::get_db_block]
set db [ord::get_db]

set twins {}
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    utl::error FLW 920 "scan flip-flop $scan is not in the libraries"
  }
  dict set twins $plain $master
}

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 921 "no port $::env(SCAN_ENABLE_PORT)"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [dict get $twins [[$inst getMaster] getName]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable
  if {$status ne "NONE"} {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  incr swapped
}

# flip-flops that have no twin would leave holes in the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_df* [$master getName]]} {
    utl::warn FLW 922 "[$inst getName] ([$master getName]) stays without scan"
  }
}
utl::info FLW 923 "swapped $swapped flip-flops for their scan twins"
