# REVISION at index 15 of space 0, patched into release 1.1's routed database at the data inputs of the two
# response entries. The released read logic gives zero on that read (the default arm of reg_rdata, in space 0),
# so each data bit becomes its old value ORed with its revision bit while that read is captured. A map read that
# fills the entry in the same cycle loads map_rdata, so the term is held off by the entry's fill condition.
# Pins are found by register name; the revision bits come from the patched RTL's synthesis.

proc register_inst {name} {
  global registers
  if {![dict exists $registers $name]} {
    utl::error FLW 821 "no register $name in the database"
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
  set net [odb::dbNet_create $block $prefix$name]
  dict set touched_nets [$net getName] 1
  return $net
}
proc patch_cell {name master_name connections} {
  global block db patch_cells
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend patch_cells $name
  return $inst
}

# registers by their RTL names, as synthesis wrote them before the flop's kind
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> rtl]} {
    dict set registers $rtl $inst
  }
}
set patch_cells {}

# revision bits, one tie cell each, named as in the patched RTL
set bits {}
set channel [open $::env(ECO_REVISION_BITS)]
foreach {bit value} [read $channel] {
  dict set bits $bit $value
}
close $channel
if {[dict size $bits] != 16} {
  utl::error FLW 822 "$::env(ECO_REVISION_BITS) gives [dict size $bits] revision bits, not 16"
}
for {set bit 0} {$bit < 16} {incr bit} {
  set net [odb::dbNet_create $block "u_cfg.revision\\\[$bit\\\]"]
  dict set touched_nets [$net getName] 1
  dict set revision $bit $net
  if {[dict get $bits $bit]} {
    patch_cell "u_cfg.gen_revision\\\[$bit\\\].gen_tie.u_tie" sg13g2_tiehi [list L_HI $net]
  } else {
    patch_cell "u_cfg.gen_revision\\\[$bit\\\].gen_tie.u_tie" sg13g2_tielo [list L_LO $net]
  }
}

# decode of the command register: space 0, index 15
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set index($bit) [register_output "u_cfg.cmd_index\[$bit\]"]
}
set high_zero {}
foreach group {1 2 3} {
  set net [patch_net index_high_zero$group]
  set first [expr {4 * $group}]
  patch_cell ${prefix}index_high_zero$group sg13g2_nor4_1 [list A $index($first) B $index([expr {$first + 1}]) \
    C $index([expr {$first + 2}]) D $index([expr {$first + 3}]) Y $net]
  lappend high_zero $net
}
set low_ones [patch_net index_low_ones]
patch_cell ${prefix}index_low_ones sg13g2_and4_1 [list A $index(0) B $index(1) C $index(2) D $index(3) X $low_ones]
set index_revision [patch_net index_revision]
patch_cell ${prefix}index_revision sg13g2_and4_1 [list A [lindex $high_zero 0] B [lindex $high_zero 1] \
  C [lindex $high_zero 2] D $low_ones X $index_revision]
set space_regs [patch_net space_regs]
patch_cell ${prefix}space_regs sg13g2_nor2_1 [list A [register_output "u_cfg.cmd_space\[0\]"] \
  B [register_output "u_cfg.cmd_space\[1\]"] Y $space_regs]

# fill condition of each entry: a map read returns into the oldest entry that waits for it
set map_rvalid [patch_net map_rvalid]
patch_cell ${prefix}map_rvalid sg13g2_or2_1 [list A [register_output u_dl_map.cfg_rvalid] \
  B [register_output u_ul_map.cfg_rvalid] X $map_rvalid]
set read_ptr [register_output u_cfg.resp_read_ptr]
set head_ready [patch_net head_ready]
patch_cell ${prefix}head_ready sg13g2_mux2_1 [list A0 [register_output "u_cfg.resp_ready_flags\[0\]"] \
  A1 [register_output "u_cfg.resp_ready_flags\[1\]"] S $read_ptr X $head_ready]
set fill_ptr [patch_net fill_ptr]
patch_cell ${prefix}fill_ptr sg13g2_xor2_1 [list A $read_ptr B $head_ready X $fill_ptr]
set fill_n(0) [patch_net fill_n0]
patch_cell ${prefix}fill_n0 sg13g2_nand2b_1 [list A_N $fill_ptr B $map_rvalid Y $fill_n(0)]
set fill_n(1) [patch_net fill_n1]
patch_cell ${prefix}fill_n1 sg13g2_nand2_1 [list A $map_rvalid B $fill_ptr Y $fill_n(1)]

# per entry and byte, the select of the revision term; the data inputs take the OR
for {set entry 0} {$entry < 2} {incr entry} {
  foreach byte {0 1} {
    set select [patch_net select${entry}_$byte]
    patch_cell ${prefix}select${entry}_$byte sg13g2_and3_1 [list A $index_revision B $space_regs C $fill_n($entry) \
      X $select]
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      set flop [register_inst "u_cfg.gen_resp\[$entry\].data\[$bit\]"]
      set data_pin [$flop findITerm D]
      set old [$data_pin getNet]
      $data_pin disconnect
      dict set touched_nets [$old getName] 1
      lappend old_nets $old
      set data [patch_net data${entry}_$bit]
      $data_pin connect $data
      lappend endpoint_pins [$flop getName]/D
      patch_cell ${prefix}data${entry}_$bit sg13g2_a21o_1 [list A1 $select A2 [dict get $revision $bit] B1 $old X $data]
    }
  }
}

set channel [open $::env(REPORTS_DIR)/eco_patch_cells.txt w]
foreach name $patch_cells {
  set inst [$block findInst $name]
  puts $channel "$name [[$inst getMaster] getName]"
}
close $channel
set channel [open $::env(REPORTS_DIR)/eco_endpoints.txt w]
puts $channel [join [lsort [string map {\\ {}} $endpoint_pins]] \n]
close $channel
