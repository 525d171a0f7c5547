# Congestion picture of the global route

set platform $::env(PLATFORM_DIR)
set stage $::env(LAYOUT_STAGE)
set reports [file normalize $::env(LAYOUT_DIR)/reports]

# Read the placed design from its DEF. The DEF carries no global routes,
# so the map comes from a global route of this session on the same layers;
# the stage's own overflow figure is the one in its summary.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(LAYOUT_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DIR)/$stage.def
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -allow_congestion

# Draw the congestion map over the macros and pins
proc draw_congestion {} {
  global reports stage
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width 1600 $reports/$stage.congestion.png
}
gui::show draw_congestion false
puts "congestion picture in $reports/$stage.congestion.png"
