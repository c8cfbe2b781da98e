# early memory clock: the memories' clock pins, set aside before the register tree was built, get a
# balanced tree of their own. Its root buffer hangs on an upper net of the register tree, at that net's
# pin nearest the memories' centre, so the memories are clocked earlier than the registers by the
# levels that the register tree has below that net, less the depth of their own tree.

set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
if {$root_master eq "NULL"} {
  utl::error FLW 982 "memory clock buffer $::env(MACRO_CLOCK_BUFFER) is not in the libraries"
}

# memory clock pins by the clock net they came from
set memory_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst pin net_name
  dict lappend memory_pins $net_name [$inst findITerm $pin]
}

set ::macro_clock_roots {}
dict for {net_name iterms} $memory_pins {
  set clock_net [$block findNet $net_name]
  if {$clock_net eq "NULL"} {
    utl::error FLW 983 "memory clock net $net_name is gone"
  }

  # tree nets at the tap depth, counted in tree buffers from the clock port
  set nets [list $clock_net]
  for {set depth 0} {$depth < $::env(MACRO_CLOCK_TAP_DEPTH)} {incr depth} {
    set below {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend below [$output getNet] }
        }
      }
    }
    if {[llength $below] == 0} {
      utl::error FLW 984 "the tree of $net_name has no buffer at depth [expr {$depth + 1}]"
    }
    set nets $below
  }

  # the pin of those nets nearest the memories' centre
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $iterms]}]
  set centre_y [expr {$sum_y / [llength $iterms]}]
  set best {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $x $y]
      }
    }
  }
  lassign $best distance tap_net tap_x tap_y

  set index [llength $::macro_clock_roots]
  set root [odb::dbInst_create $block $root_master "macro_clock_root_$index"]
  set memory_net [odb::dbNet_create $block "macro_clock_$index"]
  $memory_net setSigType CLOCK
  [$root findITerm A] connect $tap_net
  [$root findITerm X] connect $memory_net
  foreach iterm $iterms {
    $iterm connect $memory_net
  }
  $root setLocation $tap_x $tap_y
  $root setPlacementStatus PLACED
  lappend ::macro_clock_roots [list $root [$tap_net getName] [$memory_net getName]]
  utl::info FLW 985 "[llength $iterms] memory clock pins hang on [$tap_net getName] through [$root getName]"
}
global_connect

# the memories' own trees, with the register tree's leaf and cell settings
clock_tree_synthesis -clk_nets [lmap entry $::macro_clock_roots { lindex $entry 2 }] \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list $::env(CTS_BUF_LIST)
foreach entry $::macro_clock_roots {
  set_dont_touch [get_cells [[lindex $entry 0] getName]]
}
