# REVISION at index 15 of space 0, patched into release 1.1's routed database at the last gate before each data
# input of the two response entries. The released read logic gives zero on that read (the default arm of reg_rdata,
# in space 0), so each data bit becomes its old value ORed with its revision bit while that read is captured. A map
# read that fills the entry in the same cycle loads map_rdata, so the term is held off by the entry's fill condition.
# Synthesis ends every data input in an o21ai, Y = !((A1 | A2) & B1), so Y | term is made by ANDing the inverted
# term into B1, or into both A1 and A2, whichever side has more slack; the release's critical input keeps its wire.
# Pins are found by register name; the revision bits come from the patched RTL's synthesis.

proc register_inst {name} {
  global registers
  if {![dict exists $registers $name]} {
    utl::error FLW 841 "no register $name in the database"
  }
  return [dict get $registers $name]
}
proc register_output {name} {
  global touched_nets
  set net [[[register_inst $name] findITerm Q] getNet]
  dict set touched_nets [$net getName] 1
  return $net
}
proc patch_net {name} {
  global block prefix touched_nets
  set net [odb::dbNet_create $block ${prefix}net_$name]
  dict set touched_nets [$net getName] 1
  return $net
}
proc patch_cell {name master_name connections reason} {
  global block db patch_cells
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend patch_cells [list $name $master_name $reason]
  return $inst
}

# a register's output through a buffer against the register, so that the decode adds no wire to the release's
# read paths; the stage keeps pinned cells where the patch puts them
proc register_tap {name} {
  global prefix
  set label [string trim [regsub -all {[^A-Za-z0-9]+} [regsub {^u_} $name {}] _] _]
  set tap [patch_net tap_$label]
  set buffer [patch_cell ${prefix}tap_$label sg13g2_buf_1 [list A [register_output $name] X $tap] \
    "tap of $name for the decode"]
  $buffer setLocation {*}[[register_inst $name] getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setUserFlag2
  return $tap
}
proc data_driver {flop} {
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {![info exists driver] || [[$driver getMaster] getName] ne "sg13g2_o21ai_1"} {
    utl::error FLW 843 "the data input of [$flop getName] is not driven by an sg13g2_o21ai_1"
  }
  return $driver
}

# registers by their RTL names, as synthesis wrote them before the flop's kind
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> rtl]} {
    dict set registers $rtl $inst
  }
}
set patch_cells {}

# slack at the inputs of each data input's gate, on the release's placement, before anything changes
estimate_parasitics -placement
set drivers {}
for {set entry 0} {$entry < 2} {incr entry} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set driver [data_driver [register_inst "u_cfg.gen_resp\[$entry\].data\[$bit\]"]]
    foreach pin {A1 A2 B1} {
      set input_slack($entry,$bit,$pin) [sta::time_sta_ui [[sta::find_pin [$driver getName]/$pin] slack max]]
    }
    dict set drivers $entry,$bit $driver
  }
}

# revision bits, one tie cell each, named as in the patched RTL
set bits {}
set channel [open $::env(ECO_REVISION_BITS)]
foreach {bit value} [read $channel] {
  dict set bits $bit $value
}
close $channel
if {[dict size $bits] != 16} {
  utl::error FLW 842 "$::env(ECO_REVISION_BITS) gives [dict size $bits] revision bits, not 16"
}
for {set bit 0} {$bit < 16} {incr bit} {
  set net [odb::dbNet_create $block "u_cfg.revision\\\[$bit\\\]"]
  dict set touched_nets [$net getName] 1
  dict set revision $bit $net
  if {[dict get $bits $bit]} {
    patch_cell "u_cfg.gen_revision\\\[$bit\\\].gen_tie.u_tie" sg13g2_tiehi [list L_HI $net] "revision bit $bit, 1"
  } else {
    patch_cell "u_cfg.gen_revision\\\[$bit\\\].gen_tie.u_tie" sg13g2_tielo [list L_LO $net] "revision bit $bit, 0"
  }
}

# decode of the command register: space 0, index 15
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set index($bit) [register_tap "u_cfg.cmd_index\[$bit\]"]
}
set high_zero {}
foreach group {1 2 3} {
  set net [patch_net index_high_zero$group]
  set first [expr {4 * $group}]
  set last [expr {$first + 3}]
  patch_cell ${prefix}index_high_zero$group sg13g2_nor4_1 [list A $index($first) B $index([expr {$first + 1}]) \
    C $index([expr {$first + 2}]) D $index($last) Y $net] "cmd_index\[$last:$first\] is zero"
  lappend high_zero $net
}
set low_ones [patch_net index_low_ones]
patch_cell ${prefix}index_low_ones sg13g2_and4_1 [list A $index(0) B $index(1) C $index(2) D $index(3) X $low_ones] \
  "cmd_index\[3:0\] is 15"
set index_revision [patch_net index_revision]
patch_cell ${prefix}index_revision sg13g2_and4_1 [list A [lindex $high_zero 0] B [lindex $high_zero 1] \
  C [lindex $high_zero 2] D $low_ones X $index_revision] "cmd_index is 15"
set space_regs [patch_net space_regs]
patch_cell ${prefix}space_regs sg13g2_nor2_1 [list A [register_tap "u_cfg.cmd_space\[0\]"] \
  B [register_tap "u_cfg.cmd_space\[1\]"] Y $space_regs] "cmd_space is 0"

# fill condition of each entry: a map read returns into the oldest entry that waits for it
set map_rvalid [patch_net map_rvalid]
patch_cell ${prefix}map_rvalid sg13g2_or2_1 [list A [register_tap u_dl_map.cfg_rvalid] \
  B [register_tap u_ul_map.cfg_rvalid] X $map_rvalid] "map_rvalid"
set read_ptr [register_tap u_cfg.resp_read_ptr]
set head_ready [patch_net head_ready]
patch_cell ${prefix}head_ready sg13g2_mux2_1 [list A0 [register_tap "u_cfg.resp_ready_flags\[0\]"] \
  A1 [register_tap "u_cfg.resp_ready_flags\[1\]"] S $read_ptr X $head_ready] "resp_ready_flags\[resp_read_ptr\]"
set fill_ptr [patch_net fill_ptr]
patch_cell ${prefix}fill_ptr sg13g2_xor2_1 [list A $read_ptr B $head_ready X $fill_ptr] "fill_ptr"
set fill_n(0) [patch_net fill_n0]
patch_cell ${prefix}fill_n0 sg13g2_nand2b_1 [list A_N $fill_ptr B $map_rvalid Y $fill_n(0)] "entry 0 is not filled"
set fill_n(1) [patch_net fill_n1]
patch_cell ${prefix}fill_n1 sg13g2_nand2_1 [list A $map_rvalid B $fill_ptr Y $fill_n(1)] "entry 1 is not filled"

# per entry and byte, the select of the revision term; per bit, the term and the gates that AND its inverse into
# the data input's gate
set gated_pins {}
for {set entry 0} {$entry < 2} {incr entry} {
  foreach byte {0 1} {
    set select [patch_net select${entry}_$byte]
    patch_cell ${prefix}select${entry}_$byte sg13g2_and3_1 [list A $index_revision B $space_regs C $fill_n($entry) \
      X $select] "REVISION read captured by entry $entry, bits [expr {8 * $byte + 7}]:[expr {8 * $byte}]"
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      set term [patch_net term${entry}_$bit]
      patch_cell ${prefix}term${entry}_$bit sg13g2_and2_1 [list A $select B [dict get $revision $bit] X $term] \
        "revision bit $bit read into entry $entry"
      set driver [dict get $drivers $entry,$bit]
      if {$input_slack($entry,$bit,B1) >= min($input_slack($entry,$bit,A1), $input_slack($entry,$bit,A2))} {
        set pins {B1}
      } else {
        set pins {A1 A2}
      }
      foreach pin $pins {
        set iterm [$driver findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        dict set touched_nets [$old getName] 1
        lappend old_nets $old
        set gated [patch_net gate${entry}_${bit}_$pin]
        $iterm connect $gated
        patch_cell ${prefix}gate${entry}_${bit}_$pin sg13g2_nor2b_1 [list A $term B_N $old Y $gated] \
          "$pin of the data input's gate of entry $entry bit $bit, held low by the term\
          ([format %.2f $input_slack($entry,$bit,$pin)] ns of slack there)"
        lappend gated_pins "entry $entry bit $bit $pin"
      }
      lappend endpoint_pins [[register_inst "u_cfg.gen_resp\[$entry\].data\[$bit\]"] getName]/D
    }
  }
}

set channel [open $::env(REPORTS_DIR)/eco_patch_cells.txt w]
foreach cell $patch_cells {
  puts $channel [join $cell "  "]
}
close $channel
set channel [open $::env(REPORTS_DIR)/eco_endpoints.txt w]
puts $channel [join [lsort $endpoint_pins] \n]
close $channel
puts $figures "patch: [llength $patch_cells] cells, [llength $gated_pins] gated inputs on 32 data inputs' gates"
