# spare cell groups for later metal-only fixes, spread by the density of the logic, and a spare tie cell of the
# other value beside each revision bit's own. Sourced before global route, once the clock tree stands.

set db [ord::get_db]
set block [ord::get_db_block]
set figures [open $::env(REPORTS_DIR)/spare_figures.txt w]

# every cell of the block keeps its place while the spares are placed
set start_status {}
foreach inst [$block getInsts] {
  lappend start_status $inst [$inst getPlacementStatus]
}

set spare_kinds {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv sg13g2_inv_1
  buf sg13g2_buf_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  mux2 sg13g2_mux2_1
  dff sg13g2_dfrbpq_1
}
set spare_share 0.01
set bins_x 8
set bins_y 4

# logic cells in each bin of the core
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set bin_width [expr {double([$core xMax] - $core_x) / $bins_x}]
set bin_height [expr {double([$core yMax] - $core_y) / $bins_y}]
set logic 0
set counts {}
set sums {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller] || [string match sg13g2_tie* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set bin [list [expr {min($bins_x - 1, int(($x - $core_x) / $bin_width))}] \
    [expr {min($bins_y - 1, int(($y - $core_y) / $bin_height))}]]
  dict incr counts $bin
  if {![dict exists $sums $bin]} { dict set sums $bin {0 0} }
  lassign [dict get $sums $bin] sum_x sum_y
  dict set sums $bin [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  incr logic
}

# groups by largest remainder, so that the total is exactly the share of the logic
set group_size [expr {[llength $spare_kinds] / 2}]
set groups_total [expr {max(1, round($logic * $spare_share / $group_size))}]
set shares {}
set given 0
foreach bin [dict keys $counts] {
  set exact [expr {double($groups_total) * [dict get $counts $bin] / $logic}]
  dict set shares $bin [expr {int($exact)}]
  lappend remainders [list $bin [expr {$exact - int($exact)}]]
  incr given [expr {int($exact)}]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$groups_total - $given - 1}]] {
  dict incr shares [lindex $entry 0]
}

# each group sits around the logic's centre of gravity in its bin, its inputs on three tie cells
set tie_master [$db findMaster sg13g2_tielo]
set placed_groups 0
set site_pitch 20000
foreach bin [lsort [dict keys $shares]] {
  set groups [dict get $shares $bin]
  if {$groups == 0} continue
  lassign [dict get $sums $bin] sum_x sum_y
  set centre_x [expr {$sum_x / [dict get $counts $bin]}]
  set centre_y [expr {$sum_y / [dict get $counts $bin]}]
  lassign $bin bin_x bin_y
  for {set group 0} {$group < $groups} {incr group} {
    set name [format "spare_%d_%d_%d" $bin_x $bin_y $group]
    set angle [expr {6.2832 * $group / max(1, $groups)}]
    set radius [expr {$groups > 1 ? 3 * $site_pitch : 0}]
    set x [expr {round($centre_x + $radius * cos($angle))}]
    set y [expr {round($centre_y + $radius * sin($angle))}]
    set ties {}
    foreach tie {a b c} {
      set inst [odb::dbInst_create $block $tie_master ${name}_tie_$tie]
      set net [odb::dbNet_create $block ${name}_low_$tie]
      [$inst findITerm L_LO] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend ties $net
    }
    set input 0
    foreach {kind master_name} $spare_kinds {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $ties [expr {$input % 3}]]
          incr input
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr placed_groups
  }
}
puts $figures "logic cells $logic, spare groups $placed_groups of [expr {$group_size + 3}] cells ($group_size logic, 3 ties)"
foreach bin [lsort [dict keys $shares]] {
  puts $figures "spare bin $bin: [dict get $counts $bin] logic cells, [dict get $shares $bin] groups"
}

# beside each revision bit's tie cell, one of the other value
set revision_ties {u_cfg.gen_revision*}
set revision_spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $revision_ties $name]} continue
  if {![regexp {\[(\d+)\\?\]} $name -> bit]} {
    utl::error FLW 811 "no bit index in the revision tie cell $name"
  }
  set other [expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set spare [odb::dbInst_create $block [$db findMaster $other] spare_revision_$bit]
  lassign [$inst getLocation] x y
  $spare setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $spare setPlacementStatus PLACED
  incr revision_spares
}
if {$revision_spares != 16} {
  utl::error FLW 812 "$revision_spares revision tie cells found by $revision_ties, not 16"
}
puts $figures "revision spare tie cells $revision_spares"

# The spares and their tie nets are held under dont_touch, so that the repairs after global route neither merge
# the tie cells of a group nor take the open cells away. The metal-only round lifts it where it rewires.
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
  }
  incr spares
}

foreach {inst status} $start_status {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect
puts $figures "spare cells placed $spares"
close $figures
utl::info FLW 813 "$spares spare cells placed, $placed_groups groups and $revision_spares revision spare tie cells"
