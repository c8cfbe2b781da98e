# port delays as the timer applies them: the arrival at each input for each clock, and the slack at each
# input and output; an input whose worst setup path ends at a latch is marked, because the latch can borrow
# time. Common path pessimism removal must be off, because a plain budget cannot get it.
proc write_port_delays {file_name} {
  if {[sta::crpr_enabled]} {
    error "write_port_delays: common path pessimism removal is on"
  }
  sta::worst_slack_cmd max

  # worst setup slack of the paths from each input into a latch
  set latched {}
  set latches [all_registers -level_sensitive -data_pins]
  if {[llength $latches]} {
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -to $latches -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set start [get_full_name [get_property $end startpoint]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $latched $start] || $slack < [dict get $latched $start]} {
        dict set latched $start $slack
      }
    }
  }

  set channel [open $file_name w]
  foreach port [lsort -command compare_names [all_inputs -no_clocks]] {
    set pin [sta::find_pin [get_full_name $port]]
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ [v^](min|max) (\S+) ([v^]) } [$path tag] -> kind clock edge]} {
            dict set found "$clock $edge $transition $kind" [format %.4f [sta::time_sta_ui [$path arrival]]]
          }
        }
        $paths finish
      }
    }
    dict for {key arrival} $found {
      puts $channel "input [get_full_name $port] $key $arrival"
    }
    set name [get_full_name $port]
    set slack [get_property $port slack_max]
    set kind register
    if {[dict exists $latched $name] && [string is double $slack] && [dict get $latched $name] <= $slack + 1e-6} {
      set kind latch
    }
    puts $channel "input_slack $name $slack [get_property $port slack_min] $kind"
  }
  foreach port [lsort -command compare_names [all_outputs]] {
    puts $channel "output [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  close $channel
}

proc compare_names {first second} {
  string compare [get_full_name $first] [get_full_name $second]
}
