# The guard's gates come from LATE_GUARD_NETLIST, the standalone synthesis of the patched read_guard. The
# late bits and their STATUS read are made by hand, as release 1.3 patched REVISION into the response entries.

set late_prefix eco_late_
set late_fanout_limit 8

proc late_block {} {
  return [ord::get_db_block]
}

proc late_touch {net} {
  upvar #0 late_nets nets
  dict set nets [$net getName] $net
}

proc late_net {name} {
  global late_prefix
  set net [odb::dbNet_create [late_block] ${late_prefix}net_$name]
  if {$net eq "NULL"} {
    utl::error FLW 1040 "cannot create the net ${late_prefix}net_$name"
  }
  late_touch $net
  return $net
}

proc late_cell {name master_name connections} {
  global late_prefix late_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1041 "no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create [late_block] $master $late_prefix$name]
  if {$inst eq "NULL"} {
    utl::error FLW 1042 "cannot create the instance $late_prefix$name"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1043 "$master_name has no pin $pin"
    }
    $iterm connect $net
    late_touch $net
  }
  lappend late_cells $inst
  return $inst
}

# registers by their RTL names, as synthesis wrote them before the flop's kind
proc late_registers {} {
  global late_registers
  set late_registers {}
  foreach inst [[late_block] getInsts] {
    if {[[$inst getMaster] isSequential]
        && [regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> rtl]} {
      dict set late_registers $rtl $inst
    }
  }
}

proc late_register {name} {
  global late_registers
  if {![dict exists $late_registers $name]} {
    utl::error FLW 1044 "no register $name in the database"
  }
  return [dict get $late_registers $name]
}

proc late_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1045 "[$inst getName] has no connected pin $pin"
  }
  return $iterm
}

proc late_register_output {name} {
  return [[late_pin [late_register $name] Q] getNet]
}

proc late_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc late_sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# a register's output through a buffer against the register, so that the decode adds no wire to the release's
# read paths
proc late_tap {name} {
  upvar #0 late_taps taps
  if {[dict exists $taps $name]} {
    return [dict get $taps $name]
  }
  set label [string trim [regsub -all {[^A-Za-z0-9]+} [regsub {^u_} $name {}] _] _]
  set tap [late_net tap_$label]
  set register [late_register $name]
  set buffer [late_cell tap_$label sg13g2_buf_1 [list A [late_register_output $name] X $tap]]
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
  dict set taps $name $tap
  return $tap
}

# sinks on a net, under buffers of at most the SDC's fanout where the net's own sinks would pass it
proc late_drive {net iterms label {buffer_master sg13g2_buf_1}} {
  global late_fanout_limit
  if {[late_sinks $net] + [llength $iterms] <= $late_fanout_limit} {
    foreach iterm $iterms {
      $iterm connect $net
    }
    late_touch $net
    return
  }
  set inputs {}
  for {set first 0} {$first < [llength $iterms]} {incr first $late_fanout_limit} {
    set group [lrange $iterms $first [expr {$first + $late_fanout_limit - 1}]]
    set index [expr {$first / $late_fanout_limit}]
    set branch [late_net ${label}_$index]
    set buffer [late_cell ${label}_$index $buffer_master [list X $branch]]
    foreach iterm $group {
      $iterm connect $branch
    }
    lappend inputs [$buffer findITerm A]
  }
  late_drive $net $inputs ${label}_fan $buffer_master
}

# cells and connections of a flat gate netlist of one module
proc late_read_gates {path} {
  if {[catch {open $path} channel]} {
    utl::error FLW 1046 "cannot read the guard netlist $path"
  }
  set text [regsub -all {//[^\n]*} [regsub -all {/\*.*?\*/} [read $channel] {}] {}]
  close $channel
  if {[regexp {\massign\M} $text]} {
    utl::error FLW 1047 "$path has assignments, which the reader does not take"
  }
  set cells {}
  foreach {- master name pins} [regexp -all -inline {\m(sg13g2_\w+)\s+(\S+)\s*\(((?:\s*\.\w+\s*\([^()]*\)\s*,?)*)\s*\)\s*;} $text] {
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $pins] {
      if {[string match {*'*} $net]} {
        utl::error FLW 1048 "$path ties $name/$pin to a constant"
      }
      lappend connections $pin $net
    }
    lappend cells [list $master $name $connections]
  }
  set instances [regexp -all {\m(sg13g2_\w+)\s+\S+\s*\(} $text]
  if {![llength $cells] || [llength $cells] != $instances} {
    utl::error FLW 1049 "$path: [llength $cells] of $instances cell instances read"
  }
  return $cells
}

# the guard's cells, named as instances of u_guard, with its ports on the given nets
proc late_guard {buffer ports late} {
  set prefix $buffer.u_guard.
  set sinks {}
  set internal {}
  foreach cell [late_read_gates $::env(LATE_GUARD_NETLIST)] {
    lassign $cell master name connections
    set inst [late_cell $prefix[string trim $name \\] $master {}]
    foreach {pin net} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 1043 "$master has no pin $pin"
      }
      if {$net eq "late"} {
        if {![$iterm isOutputSignal]} {
          utl::error FLW 1050 "the guard's output late reaches an input of $name"
        }
        $iterm connect $late
      } elseif {[dict exists $ports $net]} {
        dict lappend sinks $net $iterm
      } else {
        if {![dict exists $internal $net]} {
          dict set internal $net [late_net $prefix[string trim $net \\]]
        }
        $iterm connect [dict get $internal $net]
      }
    }
  }
  if {[late_driver $late] eq "NULL"} {
    utl::error FLW 1051 "no cell of the guard drives its output late"
  }
  foreach port [dict keys $ports] {
    if {![dict exists $sinks $port]} {
      utl::error FLW 1052 "the guard does not read its input $port"
    }
  }
  dict for {port iterms} $sinks {
    late_drive [dict get $ports $port] $iterms [string trim [regsub -all {[^A-Za-z0-9]+} ${buffer}_$port _] _]
  }
}

# the enable of a flattened clock gate, en | test_en, as a net and its polarity: the OR gate ahead of the
# latch is found through buffers and inverters, and the term that comes from the scan enable port is left out
proc late_through_buffers {net polarity} {
  while {1} {
    set driver [late_driver $net]
    if {$driver eq "NULL"} {
      return [list $net $polarity NULL]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set polarity [expr {!$polarity}]
    } else {
      return [list $net $polarity [$driver getInst]]
    }
  }
}

proc late_gate_enable {gate scan_port} {
  set latch [[late_block] findInst $gate.u_latch]
  if {$latch eq "NULL"} {
    utl::error FLW 1053 "no latch $gate.u_latch in the database"
  }
  lassign [late_through_buffers [[late_pin $latch D] getNet] 1] - polarity inst
  if {$inst eq "NULL"} {
    utl::error FLW 1054 "the enable of $gate has no logic gate"
  }
  set kind [regsub {_[0-9]+$} [[$inst getMaster] getName] {}]
  switch -- $kind/$polarity {
    sg13g2_or2/1 - sg13g2_nor2/0 { set term 1 }
    sg13g2_nand2/1 - sg13g2_and2/0 { set term 0 }
    default { utl::error FLW 1055 "the enable of $gate ends in $kind, not in an OR of two terms" }
  }
  set enables {}
  foreach pin {A B} {
    set net [[late_pin $inst $pin] getNet]
    lassign [late_through_buffers $net $term] source - source_inst
    if {$source_inst ne "NULL" || [llength [$source getBTerms]] != 1
        || [[lindex [$source getBTerms] 0] getName] ne $scan_port} {
      lappend enables [list $net $term]
    }
  }
  if {[llength $enables] != 1} {
    utl::error FLW 1056 "the enable of $gate has [llength $enables] terms besides $scan_port, not one"
  }
  return [lindex $enables 0]
}

# the last gate before a response entry's data input, through buffers: an o21ai, Y = !((A1 | A2) & B1)
proc late_data_gate {register} {
  set net [[late_pin [late_register $register] D] getNet]
  lassign [late_through_buffers $net 1] - polarity inst
  if {$inst eq "NULL" || $polarity != 1 || [[$inst getMaster] getName] ne "sg13g2_o21ai_1"} {
    utl::error FLW 1057 "the data input of $register is not driven by an sg13g2_o21ai_1"
  }
  return $inst
}

proc late_slack {inst pin} {
  set sta_pin [sta::find_pin [$inst getName]/$pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    utl::error FLW 1058 "no timing pin [$inst getName]/$pin"
  }
  return [sta::time_sta_ui [$sta_pin slack max]]
}

# cells by the mean of their pins' neighbours: an input's driver and an output's sinks
proc late_pin_point {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc late_place {cells} {
  for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $cells {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
          set point [late_pin_point $other]
          if {[llength $point]} {
            lappend points $point
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {![llength $points]} continue
      set sum_x 0
      set sum_y 0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set master [$inst getMaster]
      $inst setLocation [expr {round($sum_x / [llength $points] - [$master getWidth] / 2)}] \
        [expr {round($sum_y / [llength $points] - [$master getHeight] / 2)}]
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $cells {
    if {![$inst isPlaced]} {
      utl::error FLW 1059 "[$inst getName] has no placed neighbour"
    }
  }
}

proc late_logic_insert {} {
  global late_cells late_nets late_taps
  set late_cells {}
  set late_nets {}
  set late_taps {}
  late_registers
  if {![info exists ::env(LATE_GUARD_NETLIST)]} {
    utl::error FLW 1060 "LATE_GUARD_NETLIST names no guard netlist"
  }

  # response data gates and their input slack, before anything changes
  set data_bits {dl 17 ul 18}
  foreach entry {0 1} {
    foreach {direction bit} $data_bits {
      set gate [late_data_gate "u_cfg.gen_resp\[$entry\].data\[$bit\]"]
      dict set data_gates $entry,$bit $gate
      foreach pin {A1 A2 B1} {
        set input_slack($entry,$bit,$pin) [late_slack $gate $pin]
      }
    }
  }
  lassign [late_gate_enable u_cfg.u_regs_gate dft_scan_en] reg_write reg_write_polarity

  # per buffer: newest sequence number, guard, read_cleared and rd_late
  foreach {direction buffer scheduler} {dl u_dl_buf u_dl_sched ul u_ul_buf u_ul_sched} {
    set selects {}
    set ports {}
    for {set bit 0} {$bit < 39} {incr bit} {
      set newest [late_net ${direction}_newest_$bit]
      set mux [late_cell ${direction}_newest_$bit sg13g2_mux2_1 [list \
        A0 [late_register_output "$buffer.gen_slice\[0\].low\[$bit\]"] \
        A1 [late_register_output "$buffer.gen_slice\[0\].gen_pre.held_data\[$bit\]"] X $newest]]
      lappend selects [$mux findITerm S]
      dict set ports "newest_seq\[$bit\]" $newest
      dict set ports "read_seq\[$bit\]" [late_register_output "$scheduler.buf_rd_seq\[$bit\]"]
    }
    late_drive [late_register_output "$buffer.pre_valid\[0\]"] $selects ${direction}_newest_select sg13g2_buf_2
    set guard_output [late_net ${direction}_guard_output]
    late_guard $buffer $ports $guard_output
    set guard_late [late_net ${direction}_guard_late]
    late_cell $buffer.u_guard_drive sg13g2_buf_4 [list A $guard_output X $guard_late]

    set cleared [late_register $buffer.read_cleared]
    set data [late_pin $cleared D]
    set old [$data getNet]
    $data disconnect
    late_touch $old
    set cleared_data [late_net ${direction}_cleared_data]
    $data connect $cleared_data
    late_cell ${direction}_cleared_data sg13g2_or2_1 [list A $old B $guard_late X $cleared_data]

    # the late bit's flip-flop and its gate sit beside the guard, so that the pulse stays short and the long
    # wires to the configuration block run from registers
    dict set read_late $direction [late_net ${direction}_read_late]
    dict set read_late_cell $direction [late_cell ${direction}_read_late sg13g2_and2_2 \
      [list A [late_register_output "$scheduler.buf_rd_en\[0\]"] B $guard_late X [dict get $read_late $direction]]]
    dict set late_q $direction [late_net ${direction}_late_q]
    dict set late_d $direction [late_net ${direction}_late_d]
  }

  # STATUS write: reg_write and cmd_index[3:0] == 11
  foreach bit {0 1 2 3} {
    set index($bit) [late_tap "u_cfg.cmd_index\[$bit\]"]
  }
  set low_ones_n [late_net index_low_ones_n]
  late_cell index_low_ones_n sg13g2_nand3_1 [list A $index(3) B $index(1) C $index(0) Y $low_ones_n]
  set index_status_low [late_net index_status_low]
  late_cell index_status_low sg13g2_nor2_1 [list A $low_ones_n B $index(2) Y $index_status_low]
  set status_write [late_net status_write]
  if {$reg_write_polarity} {
    late_cell status_write sg13g2_and2_1 [list A $reg_write B $index_status_low X $status_write]
  } else {
    late_cell status_write sg13g2_nor2b_1 [list A $reg_write B_N $index_status_low Y $status_write]
  }

  # late bits: set by a late read, cleared by a STATUS write with a one in their bit. Each bit's gate is put on
  # the pulse's gate, and its flip-flop goes to the spare group nearest to it.
  foreach {direction bit} $data_bits {
    set keep [late_net ${direction}_keep]
    late_cell ${direction}_keep sg13g2_nand2_1 [list A $status_write B [late_tap "u_cfg.cmd_wdata\[$bit\]"] Y $keep]
    set next [late_cell ${direction}_late_d sg13g2_a21o_1 [list A1 [dict get $late_q $direction] A2 $keep \
      B1 [dict get $read_late $direction] X [dict get $late_d $direction]]]
    dict set late_d_cell $direction $next
  }

  # STATUS read: space 0, cmd_index 11
  for {set bit 4} {$bit < 16} {incr bit} {
    set index($bit) [late_tap "u_cfg.cmd_index\[$bit\]"]
  }
  set high_zero {}
  foreach group {1 2 3} {
    set first [expr {4 * $group}]
    set net [late_net index_high_zero$group]
    late_cell index_high_zero$group sg13g2_nor4_1 [list A $index($first) B $index([expr {$first + 1}]) \
      C $index([expr {$first + 2}]) D $index([expr {$first + 3}]) Y $net]
    lappend high_zero $net
  }
  set index_status [late_net index_status]
  late_cell index_status sg13g2_and4_1 [list A [lindex $high_zero 0] B [lindex $high_zero 1] \
    C [lindex $high_zero 2] D $index_status_low X $index_status]
  set space_regs [late_net space_regs]
  late_cell space_regs sg13g2_nor2_1 [list A [late_tap "u_cfg.cmd_space\[0\]"] B [late_tap "u_cfg.cmd_space\[1\]"] \
    Y $space_regs]

  # fill condition of each entry: a map read returns into the oldest entry that waits for it
  set map_rvalid [late_net map_rvalid]
  late_cell map_rvalid sg13g2_or2_1 [list A [late_tap u_dl_map.cfg_rvalid] B [late_tap u_ul_map.cfg_rvalid] \
    X $map_rvalid]
  set read_pointer [late_tap u_cfg.resp_read_ptr]
  set head_ready [late_net head_ready]
  late_cell head_ready sg13g2_mux2_1 [list A0 [late_tap "u_cfg.resp_ready_flags\[0\]"] \
    A1 [late_tap "u_cfg.resp_ready_flags\[1\]"] S $read_pointer X $head_ready]
  set fill_pointer [late_net fill_pointer]
  late_cell fill_pointer sg13g2_xor2_1 [list A $read_pointer B $head_ready X $fill_pointer]
  set fill_n(0) [late_net fill_n0]
  late_cell fill_n0 sg13g2_nand2b_1 [list A_N $fill_pointer B $map_rvalid Y $fill_n(0)]
  set fill_n(1) [late_net fill_n1]
  late_cell fill_n1 sg13g2_nand2_1 [list A $map_rvalid B $fill_pointer Y $fill_n(1)]

  # Each data input's o21ai takes the term's inverse on B1, or on both A1 and A2, whichever side has more
  # slack, so that the release's critical input keeps its wire.
  foreach entry {0 1} {
    set select [late_net select$entry]
    late_cell select$entry sg13g2_and3_1 [list A $index_status B $space_regs C $fill_n($entry) X $select]
    foreach {direction bit} $data_bits {
      set term [late_net term${entry}_$bit]
      late_cell term${entry}_$bit sg13g2_and2_1 [list A $select B [dict get $late_q $direction] X $term]
      set gate [dict get $data_gates $entry,$bit]
      if {$input_slack($entry,$bit,B1) >= min($input_slack($entry,$bit,A1), $input_slack($entry,$bit,A2))} {
        set pins {B1}
      } else {
        set pins {A1 A2}
      }
      foreach pin $pins {
        set iterm [$gate findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        late_touch $old
        set gated [late_net gate${entry}_${bit}_$pin]
        $iterm connect $gated
        late_cell gate${entry}_${bit}_$pin sg13g2_nor2b_1 [list A $term B_N $old Y $gated]
      }
    }
  }

  # Each guard is gathered at the mean of its cells with its output's buffer, so that its own nets stay short
  # and only its inputs and output cross the buffer. Spread along the staging flops, its weak gates drove wires
  # of 0.05 pF.
  set movable {}
  foreach inst $late_cells {
    if {![$inst isPlaced]} {
      lappend movable $inst
    }
  }
  late_place $movable
  set others {}
  foreach buffer {u_dl_buf u_ul_buf} {
    set guard {}
    set x 0
    set y 0
    foreach inst $movable {
      if {[string match eco_late_$buffer.u_guard* [$inst getName]]} {
        lappend guard $inst
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
    }
    foreach inst $guard {
      $inst setLocation [expr {$x / [llength $guard]}] [expr {$y / [llength $guard]}]
    }
  }
  foreach inst $movable {
    if {![string match eco_late_u_*_buf.u_guard* [$inst getName]]} {
      lappend others $inst
    }
  }
  late_place $others
  dict for {direction next} $late_d_cell {
    $next setLocation {*}[[dict get $read_late_cell $direction] getLocation]
  }
  return [dict create cells $late_cells nets [dict values $late_nets] late_d $late_d late_q $late_q]
}
