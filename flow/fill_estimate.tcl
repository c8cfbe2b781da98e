foreach lib $::env(FILL_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FILL_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_DEF)

# the extractor reads no fill shapes, so the fill becomes wires of VSS, which it takes as grounded.
# Floating fill adds a little less, so the estimate errs on the slow side.
set block [ord::get_db_block]
if {$::env(FILL_RULES) ne ""} {
  density_fill -rules $::env(FILL_RULES)
  set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    odb::dbFill_destroy $fill
  }
}

# parasitics as sign-off extracts and scales them
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FILL_RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $::env(FILL_SCALE) -gndc_factor $::env(FILL_SCALE)
write_spef $::env(FILL_OUT).spef
read_spef $::env(FILL_OUT).spef

# constraints of the mode, read from the project root as sign-off reads them; the parasitics are read
# again because the port budgets' arrivals leave reduced net models behind
set ::clock_tree_built 1
set here [pwd]
cd $::env(FILL_ROOT)
source $::env(FILL_SDC)
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(FILL_OUT).spef

# slack of every end
set slacks [dict create]
set channel [open $::env(FILL_OUT).tsv w]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set key [list $side [$path check_role] [get_full_name [$path pin]]]
    set slack [format %.4f [expr {[$path slack] * 1e9}]]
    dict set slacks $key $slack
    puts $channel [join [list {*}$key $slack] \t]
  }
}
close $channel

# against the run without fill: worst slack of each check and the ends that lose more than 1 ps
if {[info exists ::env(FILL_BASE)]} {
  set before [dict create]
  set channel [open $::env(FILL_BASE)]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] side role pin slack
    dict set before [list $side $role $pin] $slack
  }
  close $channel
  set summary [dict create]
  dict for {key slack} $slacks {
    if {![dict exists $before $key]} continue
    set old [dict get $before $key]
    set group [lrange $key 0 1]
    if {![dict exists $summary $group]} {
      dict set summary $group [list $old $slack 0 0 0.0]
    }
    lassign [dict get $summary $group] worst_old worst_new ends losing most
    set loss [expr {$old - $slack}]
    dict set summary $group [list [expr {min($worst_old, $old)}] [expr {min($worst_new, $slack)}] [incr ends] \
      [expr {$losing + ($loss > 0.001)}] [expr {max($most, $loss)}]]
  }
  set channel [open $::env(FILL_OUT).txt w]
  puts $channel [format "%-4s %-20s %7s %9s %9s %7s %9s" side check ends "no fill" "fill" losing "most"]
  dict for {group figures} $summary {
    lassign $figures worst_old worst_new ends losing most
    puts $channel [format "%-4s %-20s %7d %9.4f %9.4f %7d %9.4f" {*}$group $ends $worst_old $worst_new $losing $most]
  }
  close $channel
}
