source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_metal_start.odb 6_0_metal_start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set figures [open $::env(REPORTS_DIR)/metal_figures.txt w]

global_route -start_incremental

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 820 "[$inst getName] has no output"
}

# each revision bit whose value changes takes its loads over to the spare tie cell beside its own
set changed {}
foreach {bit value} [exec cat $::env(METAL_BITS)] {
  set own NULL
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $::env(REVISION_TIES) $name] && [string first "\[$bit\]" $name] >= 0} {
      set own $inst
    }
  }
  set spare [$block findInst spare_revision_$bit]
  if {$own eq "NULL" || $spare eq "NULL"} {
    utl::error FLW 821 "bit $bit: no revision tie cell or no spare beside it"
  }
  set own_output [output_of $own]
  set spare_output [output_of $spare]
  set net [$own_output getNet]
  if {$net eq "NULL"} {
    set net [$spare_output getNet]
    set driver $spare
  } else {
    set driver $own
  }
  set now [expr {[[$driver getMaster] getName] eq "sg13g2_tiehi"}]
  if {$now == $value} continue

  # the layout keeps both tie cells and the bit's net under dont_touch, which the move lifts and then restores
  foreach object [list $own $spare $net] { $object setDoNotTouch 0 }
  if {$driver eq $own} {
    $own_output disconnect
    $spare_output connect $net
  } else {
    $spare_output disconnect
    $own_output connect $net
  }
  foreach object [list $own $spare $net] { $object setDoNotTouch 1 }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend changed $bit
  puts $figures "bit $bit: now $value, [expr {[llength [$net getITerms]] - 1}] loads, from [expr {$driver eq $own ? [$spare getName] : [$own getName]}]"
}
if {![llength $changed]} {
  utl::error FLW 822 "no revision bit changes"
}
puts $figures "[llength $changed] bits changed: $changed"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
set antennas [check_antennas]
puts $figures "antenna violations $antennas"
if {$antennas} {
  utl::error FLW 823 "$antennas antenna violations: a metal-only round can insert no diode"
}
close $figures
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
