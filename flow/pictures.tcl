# Layout and density pictures

set platform $::env(PLATFORM_DIR)
set stage $::env(LAYOUT_STAGE)
set reports [file normalize $::env(LAYOUT_DIR)/reports]

# Read the placed design from its DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(LAYOUT_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DIR)/$stage.def

# Draw cells, macros and pins without the grid, then the density map
proc draw_pictures {} {
  global reports stage
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $reports/$stage.layout.png

  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 1600 $reports/$stage.density.png
}
gui::show draw_pictures false
puts "pictures in $reports"
