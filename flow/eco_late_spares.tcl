# spare map of the late-read patch: its cells by cone and kind, in spare kinds, against the spare groups near
# each cone on the released DEF. The patch is built in memory and nothing is written back.

foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the spare groups before the patch
set spare_kinds {
  sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2 sg13g2_inv_1 inv sg13g2_buf_1 buf sg13g2_a21oi_1 a21oi
  sg13g2_o21ai_1 o21ai sg13g2_mux2_1 mux2 sg13g2_dfrbpq_1 dfrbpq
}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+_\d+)_} [$inst getName] -> group]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $spare_kinds $master]} continue
  set box [$inst getBBox]
  dict lappend groups $group [list [dict get $spare_kinds $master] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}
if {![dict size $groups]} {
  utl::error FLW 1070 "no spare groups in $::env(SPARE_DEF)"
}

source $::env(SPARE_LOGIC)
set patch [late_logic_insert]

# the stage's own cells for the two late bits: a flip-flop and its scan mux each
set cones {u_cfg {sg13g2_dfrbpq_1 2 sg13g2_mux2_1 2}}
set cone_cells {}
foreach inst [dict get $patch cells] {
  set name [$inst getName]
  if {[regexp {^eco_late_(u_)?(dl|ul)_(keep|late_d)$} $name] || ![regexp {^eco_late_(u_)?(dl|ul)_} $name -> - direction]} {
    set cone u_cfg
  } else {
    set cone u_${direction}_buf
  }
  dict lappend cone_cells $cone $inst
  set master [[$inst getMaster] getName]
  dict update cones $cone kinds {
    dict incr kinds $master
  }
}

# each kind as the spare kinds that make it, by drive-free name
set equivalents {
  nand2 {nand2} nor2 {nor2} inv {inv} buf {buf} a21oi {a21oi} o21ai {o21ai} mux2 {mux2} dfrbpq {dfrbpq}
  and2 {nand2 inv} or2 {nor2 inv} nand2b {nand2 inv} nor2b {nor2 inv} xor2 {mux2 inv} xnor2 {mux2 inv}
  a21o {a21oi inv} nand3 {nand2 nand2 inv} nor3 {nor2 nor2 inv} and3 {nand2 nand2 inv inv}
  or3 {nor2 nor2 inv inv} nand3b {nand2 nand2 inv inv} nand4 {nand2 nand2 nand2 inv inv}
  nor4 {nor2 nor2 nor2 inv inv} and4 {nand2 nand2 nand2 inv inv inv} or4 {nor2 nor2 nor2 inv inv inv}
  a22oi {nand2 nand2 nand2 inv} a221oi {a21oi nand2 nand2 inv}
}

set report [open $::env(SPARE_REPORT) w]
puts $report "patch: [llength [dict get $patch cells]] cells by the logic, 4 by the stage (2 flip-flops, 2 scan muxes)"
set verdicts {}
foreach cone {u_dl_buf u_ul_buf u_cfg} {
  set kinds [dict get $cones $cone]
  set needed {}
  set total 0
  dict for {master count} $kinds {
    set kind [regsub {^sg13g2_(.*)_[0-9]+$} $master {\1}]
    if {![dict exists $equivalents $kind]} {
      utl::error FLW 1071 "no spare equivalent for $master"
    }
    foreach spare [dict get $equivalents $kind] {
      dict incr needed $spare $count
      incr total $count
    }
  }

  # centre of the registers that the cone reads and feeds
  set registers {}
  foreach inst [dict get $cone_cells $cone] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[[$neighbour getMaster] isSequential] && ![string match eco_late_* [$neighbour getName]]} {
          dict set registers [$neighbour getName] $neighbour
        }
      }
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach register [dict values $registers] {
    set box [$register getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  }
  set centre_x [expr {$sum_x / [dict size $registers]}]
  set centre_y [expr {$sum_y / [dict size $registers]}]

  set guard 0
  foreach inst [dict get $cone_cells $cone] {
    if {[string match *.u_guard.* [$inst getName]]} {
      incr guard
    }
  }
  set by_hand [expr {[llength [dict get $cone_cells $cone]] - $guard}]
  puts $report "\ncone $cone: $guard cells of the guard's synthesis, $by_hand by hand;\
    [dict size $registers] registers around ([format %.0f $centre_x], [format %.0f $centre_y]) um"
  puts $report "  cells by kind:[join [lmap {master count} [lsort -stride 2 $kinds] {format " %s %d" $master $count}] {}]"
  puts $report "  in spare kinds ($total):[join [lmap {kind count} [lsort -stride 2 $needed] {format " %s %d" $kind $count}] {}]"

  set near {}
  dict for {group cells} $groups {
    set x 0.0
    set y 0.0
    foreach cell $cells {
      set x [expr {$x + [lindex $cell 1]}]
      set y [expr {$y + [lindex $cell 2]}]
    }
    set distance [expr {hypot($x / [llength $cells] - $centre_x, $y / [llength $cells] - $centre_y)}]
    lappend near [list $group $distance [lmap cell $cells {lindex $cell 0}]]
  }
  set near [lsort -real -index 1 $near]
  set listed 0
  foreach group $near {
    lassign $group name distance kinds_there
    if {$distance > 300 && $listed >= 3} break
    incr listed
    puts $report "  [format %-16s $name] [format %6.0f $distance] um: [lsort $kinds_there]"
  }
  foreach reach {150 300} {
    set available {}
    set count 0
    foreach group $near {
      if {[lindex $group 1] > $reach} break
      incr count
      foreach kind [lindex $group 2] {
        dict incr available $kind
      }
    }
    set short {}
    dict for {kind count_needed} $needed {
      set have [expr {[dict exists $available $kind] ? [dict get $available $kind] : 0}]
      if {$have < $count_needed} {
        lappend short "$kind [expr {$count_needed - $have}]"
      }
    }
    set cells_there [expr {$count * [dict size $spare_kinds]}]
    puts $report "  within $reach um: $count groups, $cells_there spare cells;\
      [expr {[llength $short] ? "short of [join $short {, }]" : "enough of every kind"}]"
    dict set verdicts $cone,$reach [llength $short]
  }
}

set carried 1
dict for {key short} $verdicts {
  if {$short} {
    set carried 0
  }
}
puts $report "\nconclusion: [expr {$carried ? "the spares within 300 um carry the patch" : "the spares within 300 um cannot carry the patch, so it is made with new cells placed"}]"
close $report
