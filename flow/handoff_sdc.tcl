foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# port delays are compared without common path pessimism removal, which leaves the clock arrivals alone
sta::set_crpr_enabled 0
source [file join [file dirname [info script]] handoff_sdc_ports.tcl]

# the mode's constraints with the budgets following the built tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(HANDOFF_APPLIED)

# arrival of each reference pin's own clock edge, early and late
set channel [open $::env(HANDOFF_APPLIED) r]
set references {}
foreach line [split [read $channel] \n] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $channel

sta::worst_slack_cmd max
set channel [open $::env(HANDOFF_REFERENCES) w]
dict for {clock pins} $references {
  set rise [lindex [[sta::find_clock $clock] waveform] 0]
  foreach name [dict keys $pins] {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\^$side [string map {. \\.} $clock] \\^ \\(clock prop\\)" [$path tag]]} {
          dict set times $side [format %.6f [expr {[sta::time_sta_ui [$path arrival]] - $rise}]]
        }
      }
      $paths finish
    }
    if {[dict size $times] != 2} {
      error "no early and late arrival of $clock at $name"
    }
    puts $channel "reference $clock $name [dict get $times min] [dict get $times max]"
  }
}
close $channel

write_port_delays $::env(HANDOFF_PORTS)
