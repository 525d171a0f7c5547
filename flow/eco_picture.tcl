# Picture of the saturating revision's ECO cells

set platform $::env(PLATFORM_DIR)
set reports [file normalize $::env(LAYOUT_DIR)/reports]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(LAYOUT_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DIR)/final.def

# Draw the cells alone and mark the ECO's new cells and the spares it used,
# whose outputs drive a net; unused spares and their ties stay unmarked
proc draw_eco {} {
  global reports
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match eco_* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr count [select -type Inst -name [$inst getName] -highlight 0]
        break
      }
    }
  }
  puts "eco picture: $count cells marked"
  save_image -width 1600 $reports/eco.cells.png
}
gui::show draw_eco false
puts "picture in $reports"
