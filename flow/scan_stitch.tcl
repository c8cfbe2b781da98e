# scan chains by place: each chain holds the flip-flops of one clock, chains of a clock are equal within
# one, and a chain never ends on the first stage of a synchronizer, whose output must feed its second
# stage alone in every mode

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# what a master is, from its timing arcs
proc master_kind {master} {
  set name [$master getName]
  if {[info exists ::scan_kind($name)]} { return $::scan_kind($name) }
  set kind logic
  if {[$master isBlock]} {
    set kind macro
  } else {
    set cell [lindex [get_lib_cells -quiet $name] 0]
    if {$cell eq ""} {
      set kind other
    } else {
      set roles {}
      foreach arcs [$cell timing_arc_sets] { lappend roles [$arcs role] }
      if {"Reg Clk to Q" in $roles} {
        set kind flop
      } elseif {"Latch En to Q" in $roles} {
        set kind latch
      } elseif {[$cell is_buffer]} {
        set kind buffer
      } elseif {[$cell is_inverter]} {
        set kind inverter
      } elseif {$roles eq {}} {
        set kind tie
      }
    }
  }
  set ::scan_kind($name) $kind
  return $kind
}

# the driver of a net: an instance's output, a port, or nothing
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
  }
  return {none {}}
}

# clocks that reach a net from their ports, through buffers and clock gates; registers stop the trace
proc net_clocks {net} {
  set key [$net getId]
  if {[info exists ::scan_clocks_of($key)]} { return $::scan_clocks_of($key) }
  set ::scan_clocks_of($key) {}
  set found {}
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    if {[$driver getName] in $::env(SCAN_CLOCKS)} { set found [list [$driver getName]] }
  } elseif {$kind eq "inst" && [master_kind [$driver getMaster]] in {logic buffer inverter}} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[net_clocks [$iterm getNet]]
      }
    }
  }
  set ::scan_clocks_of($key) [lsort -unique $found]
  return $::scan_clocks_of($key)
}

proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return {} }
  return [net_clocks $net]
}

# a first stage takes a constant (reset synchronizer) or the register of another clock, through
# buffers and inverters alone
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {1} {
    if {$net eq "NULL"} { return 1 }
    lassign [net_driver $net] kind driver
    if {$kind ne "inst"} { return [expr {$kind eq "none"}] }
    set driver_kind [master_kind [$driver getMaster]]
    if {$driver_kind in {buffer inverter}} {
      set net {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
      continue
    }
    if {$driver_kind eq "tie"} { return 1 }
    if {$driver_kind in {flop latch}} {
      set theirs [expr {$driver_kind eq "flop" ? [flop_clock $driver] : {}}]
      return [expr {$theirs ne [flop_clock $inst]}]
    }
    return 0
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 950 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# order a group of flip-flops up its western half and down its eastern half, in serpentine bands
proc chain_order {flops} {
  set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set placed [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
  set half [expr {[llength $placed] / 2}]
  set up {}
  foreach entry [lrange $placed 0 [expr {$half - 1}]] {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    lappend up [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set down {}
  foreach entry [lrange $placed $half end] {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    lappend down [list $inst [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
  }
  set order {}
  foreach side [list $up $down] {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $side]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# flip-flops by clock
set twins [lmap pair $::env(SCAN_SWAP) { lindex [split $pair :] 1 }]
set by_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} continue
  set clocks [flop_clock $inst]
  if {[llength $clocks] != 1} {
    utl::error FLW 951 "[$inst getName] is clocked by '$clocks', not by one of $::env(SCAN_CLOCKS)"
  }
  dict lappend by_clock [lindex $clocks 0] $inst
}

# chains: the first clock takes the first chains, and so on
set chain 0
set report {}
foreach clock $::env(SCAN_CLOCKS) count $::env(SCAN_CHAINS_PER_CLOCK) {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 952 "no flip-flops on clock $clock"
  }
  set flops [lsort -integer -index 1 [lmap inst [dict get $by_clock $clock] { list $inst [lindex [$inst getLocation] 0] }]]
  set flops [lmap entry $flops { lindex $entry 0 }]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set order [chain_order [lrange $flops $first $last]]

    # end on a flip-flop that is no first stage
    if {[first_stage [lindex $order end]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index]]} break
      }
      if {$index < 0} { utl::error FLW 953 "chain $chain holds only first stages" }
      set tail [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $tail]]
    }

    set previous [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
      $scan_data connect $previous
      set previous [output_net $inst Q]
    }

    # the scan output was tied low until now
    set out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
      $out disconnect
      set loads [lmap iterm [$tied getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
      if {[llength $loads] == 0 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
          if {[master_kind [[$iterm getInst] getMaster]] eq "tie"} { odb::dbInst_destroy [$iterm getInst] }
        }
        odb::dbNet_destroy $tied
      }
    }
    $out connect $previous

    lappend report [list $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    set ::scan_members($chain) [lmap inst $order { $inst getName }]
    incr chain
  }
}
if {$chain != $::env(SCAN_CHAINS)} {
  utl::error FLW 954 "stitched $chain chains, not $::env(SCAN_CHAINS)"
}

set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $report {
  lassign $entry index clock length head tail
  puts $channel "chain $index clock $clock length $length first $head last $tail"
  utl::info FLW 955 "chain $index: $length flip-flops on $clock"
}
close $channel
set channel [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $channel "chain\tposition\tinstance"
foreach entry $report {
  set index [lindex $entry 0]
  set position 0
  foreach name $::scan_members($index) {
    puts $channel "$index\t$position\t$name"
    incr position
  }
}
close $channel
