# Macro placement by bank

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [to_um [$core xMin]]
set core_ly [to_um [$core yMin]]
set core_ux [to_um [$core xMax]]
set core_uy [to_um [$core yMax]]
set site_width [to_um [[[lindex [$block getRows] 0] getSite] getWidth]]

# Snap to whole sites, and in y to 2.16 um, the common step of rows (0.27) and M4 tracks (0.048), so that the pins land on tracks
set y_step 2.16
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Find the SRAMs by instance name
set data_srams [dict create]
set tag_srams [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_bank_(\d)\W+u_data\W+u_sram_(\d)\W+u_macro$} $name -> bank sram]} {
    dict set data_srams $bank,$sram $inst
  } elseif {[regexp {u_bank_(\d)\W+u_tag\W+u_sram_tag\W+u_macro$} $name -> bank]} {
    dict set tag_srams $bank $inst
  } else {
    error "macro $name belongs to no bank"
  }
}
if {[dict size $data_srams] != 16 || [dict size $tag_srams] != 4} {
  error "found [dict size $data_srams] data and [dict size $tag_srams] tag SRAMs, expected 16 and 4"
}

# Split the core into the four bank columns between the west and east strips
set data_height [to_um [[[lindex [dict values $data_srams] 0] getMaster] getHeight]]
set column_width [expr {($core_ux - $core_lx - $::env(STRIP_WEST) - $::env(STRIP_EAST)) / 4.0}]
set channel $::env(SRAM_CHANNEL)
set group_top [expr {$core_uy - $::env(STRIP_NORTH) - $::env(SRAM_FILL_GAP)}]

for {set bank 0} {$bank < 4} {incr bank} {
  set center [expr {$core_lx + $::env(STRIP_WEST) + ($bank + 0.5) * $column_width}]

  # Place the data SRAMs, way 0 on top, even words west and mirrored so that all pins face the channel
  for {set sram 0} {$sram < 4} {incr sram} {
    set inst [dict get $data_srams $bank,$sram]
    set master [$inst getMaster]
    set width [to_um [$master getWidth]]
    set height [to_um [$master getHeight]]
    set way [expr {$sram / 2}]
    if {$sram % 2 == 0} {
      set x [expr {$center - $channel / 2.0 - $width}]
      set orientation MY
    } else {
      set x [expr {$center + $channel / 2.0}]
      set orientation R0
    }
    set y [expr {$group_top - ($way + 1) * $height - $way * $::env(SRAM_BAND)}]
    set x [expr {$core_lx + [snap [expr {$x - $core_lx}] $site_width]}]
    set y [snap $y $y_step]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "bank %d SRAM %d at %.3f %.3f %s" $bank $sram $x $y $orientation]
  }

  # Place the tag SRAM in the band between the pairs
  set inst [dict get $tag_srams $bank]
  set master [$inst getMaster]
  set width [to_um [$master getWidth]]
  set height [to_um [$master getHeight]]
  set band_bottom [expr {$group_top - $data_height - $::env(SRAM_BAND)}]
  set x [expr {$center - $width / 2.0}]
  set y [expr {$band_bottom + ($::env(SRAM_BAND) - $height) / 2.0}]
  set x [expr {$core_lx + [snap [expr {$x - $core_lx}] $site_width]}]
  set y [snap $y $y_step]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  puts [format "bank %d tag SRAM at %.3f %.3f R0" $bank $x $y]
}
