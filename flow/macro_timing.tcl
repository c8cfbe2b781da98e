# memory inputs by pin group: worst hold at slow and fast, worst setup at slow, and the delay cells in
# front of them; then the clock offset of each memory against the registers' mean arrival.
# The caller sets stage; the tables go to REPORTS_DIR/<stage>_macros.txt.

set block [ord::get_db_block]
set ::clock_tree_built 1
if {[info commands mean_clock_arrival] eq ""} {
  source $::env(CLOCK_ARRIVAL_TCL)
}

# the rising-edge clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 983 "no rising clock edge arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc slack_to {pins side corner} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# delay cells between a pin and the register or gate that drives it, through buffers and delay cells
proc delay_cells_before {iterm} {
  set found {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} break
    set cell [lindex [get_lib_cells -quiet [[$driver getMaster] getName]] 0]
    if {$cell eq "" || ![$cell is_buffer]} break
    if {[[$driver getMaster] getName] in $::env(HOLD_FIX_CELLS)} { lappend found [$driver getName] }
    set iterm ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} { set iterm $candidate }
    }
    if {$iterm eq ""} break
  }
  return $found
}

# pin groups: memory size and bus name
set groups {}
set clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  regexp {_(\d+x\d+)_} [$master getName] -> size
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    if {$name in $::env(MACRO_CLOCK_PINS)} {
      lappend clock_pins $inst
      continue
    }
    dict lappend groups "$size [regsub {\[\d+\]$} $name {}]" $iterm
  }
}

set channel [open $::env(REPORTS_DIR)/${stage}_macros.txt w]
puts $channel [format "%-20s %5s %10s %10s %11s %11s" group pins "hold slow" "hold fast" "setup slow" "delay cells"]
set all_delay_cells {}
foreach key [lsort [dict keys $groups]] {
  set iterms [dict get $groups $key]
  set pins [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  set hold_slow [slack_to $pins min slow]
  set hold_fast [slack_to $pins min fast]
  set setup_slow [slack_to $pins max slow]
  set cells {}
  foreach iterm $iterms {
    lappend cells {*}[delay_cells_before $iterm]
  }
  set cells [lsort -unique $cells]
  lappend all_delay_cells {*}$cells
  set figures [lmap value [list $hold_slow $hold_fast $setup_slow] {
    expr {$value eq "" ? "untimed" : [format %.3f $value]}
  }]
  puts $channel [format "%-20s %5d %10s %10s %11s %11d" $key [llength $iterms] {*}$figures [llength $cells]]
}
puts $channel [format "%-20s %5s %10s %10s %11s %11d" "all memories" "" "" "" "" [llength [lsort -unique $all_delay_cells]]]

# clock offset: the registers' mean arrival less the memory's, at each corner
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
puts $channel ""
puts $channel [format "registers of clk, mean arrival: %.3f ns at slow, %.3f ns at fast" $mean_slow $mean_fast]
puts $channel [format "%-26s %12s %12s %11s %11s" memory "arrival slow" "arrival fast" "offset slow" "offset fast"]
set offsets {}
foreach inst [lsort -unique $clock_pins] {
  set pin [get_pins "[$inst getName]/[lindex $::env(MACRO_CLOCK_PINS) 0]"]
  set slow [clock_arrival $pin slow]
  set fast [clock_arrival $pin fast]
  puts $channel [format "%-26s %12.3f %12.3f %11.3f %11.3f" [$inst getName] $slow $fast \
    [expr {$mean_slow - $slow}] [expr {$mean_fast - $fast}]]
  lappend offsets [expr {$mean_slow - $slow}]
}

# the block's designed offset at slow, as target and tolerance
if {[info exists ::env(MACRO_CLOCK_OFFSET)] && $::env(MACRO_CLOCK_OFFSET) ne ""} {
  lassign $::env(MACRO_CLOCK_OFFSET) target tolerance
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set outside [llength [lmap offset $offsets { expr {abs($offset - $target) > $tolerance ? 1 : [continue]} }]]
  puts $channel [format "designed offset %.2f +/- %.2f ns at slow: %.3f to %.3f ns, spread %.3f ns, %d memories outside" \
    $target $tolerance $low $high [expr {$high - $low}] $outside]
  if {$outside > 0} {
    utl::warn FLW 992 "$outside memories are clocked outside the designed offset of $target +/- $tolerance ns"
  }
}
close $channel
utl::info FLW 991 "memory pin timing in $::env(REPORTS_DIR)/${stage}_macros.txt"
