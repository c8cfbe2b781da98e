# picture of the power grid alone over a window of the core: PICTURE_DEF read with PICTURE_LEFS, the
# window PICTURE_WINDOW (x1 y1 x2 y2 in um), written to PICTURE_STEM.png, PICTURE_WIDTH pixels wide

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/Metal4" visible true
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Layers/TopVia1" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $::env(PICTURE_WINDOW) -width $::env(PICTURE_WIDTH) $::env(PICTURE_STEM).png
} false
