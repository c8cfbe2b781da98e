# picture of the spare cells over the placement: the spare groups with the revision's spare tie cells, and the
# revision's own tie cells, each in a colour of its own, with routing hidden

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::clear_highlights -1
  set insts [[ord::get_db_block] getInsts]
  foreach {pattern group} $::env(PICTURE_GROUPS) {
    set found 0
    foreach inst $insts {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        gui::highlight_inst [$inst getName] $group
        incr found
      }
    }
    if {$found == 0} {
      utl::error FLW 831 "no cell matches $pattern"
    }
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_STEM).png
} false
