# the reset distribution as placement buffered it is kept to the end: the buffers from each reset
# synchronizer to the registers' asynchronous pins, and their nets. Repairs after the tree otherwise
# downsize and rebuild it in chains of small buffers, which cost the far registers up to 2.9 ns of
# recovery slack after placement had been timed. Trees from a port stay free, as repair must shorten those.

set block [ord::get_db_block]

proc reset_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![$cell is_buffer]} { return "" }
  return $inst
}

# nets of the asynchronous pins
set leaf_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(RESET_PINS) && [$iterm getNet] ne "NULL"} {
      dict set leaf_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}

# each leaf net up through buffers to its root
set kept {}
set kept_buffers 0
dict for {name net} $leaf_nets {
  set chain [list $net]
  while {[set buffer [reset_buffer $net]] ne ""} {
    set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }] 0]
    if {$input eq "" || $input eq "NULL"} break
    set net $input
    lappend chain $net
  }
  if {[llength [$net getBTerms]] > 0 || [$net getFirstOutput] eq "NULL"} continue
  foreach net $chain {
    if {[dict exists $kept [$net getName]]} break
    dict set kept [$net getName] 1
    $net setDoNotTouch 1
    set buffer [reset_buffer $net]
    if {$buffer ne ""} {
      $buffer setDoNotTouch 1
      incr kept_buffers
    }
  }
}
utl::info FLW 966 "reset distribution kept as placed: [dict size $kept] nets, $kept_buffers buffers"
