# the memories' clock pins leave the clock net until the register tree is built, so that the tree
# builder does not balance them against the registers

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 980 "[$inst getName] has no clock on $pin"
    }
    lappend ::macro_clock_pins [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 981 "[llength $::macro_clock_pins] memory clock pins wait for the register tree"
