# the used spares, the new cells and the nets routed again, each group in a colour of its own over the placement

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc lines_of {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::clear_highlights -1
  set cells 0
  foreach line [lines_of $::env(PICTURE_CELLS)] {
    lassign $line kind name
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 861 "no cell $name in $::env(PICTURE_DEF)"
    }
    gui::highlight_inst $name [expr {$kind eq "spare" ? 1 : 2}]
    incr cells
  }
  set nets 0
  foreach name [lines_of $::env(PICTURE_NETS)] {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 862 "no net $name in $::env(PICTURE_DEF)"
    }
    gui::highlight_net $name 3
    incr nets
  }
  if {$cells == 0 || $nets == 0} {
    utl::error FLW 863 "nothing to show: $cells cells, $nets nets"
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_STEM).png
} false
