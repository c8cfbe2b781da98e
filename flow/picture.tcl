# pictures of a layout from its DEF: the cells and wires, and the estimated routing congestion (RUDY)
# over the placement. PICTURE_DEF is read with PICTURE_LEFS; the pictures are PICTURE_STEM.png and
# PICTURE_STEM_congestion.png, PICTURE_WIDTH pixels wide.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::show {
  set width $::env(PICTURE_WIDTH)
  set stem $::env(PICTURE_STEM)
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $width $stem.png

  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -width $width ${stem}_congestion.png
} false
