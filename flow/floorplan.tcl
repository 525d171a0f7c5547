# Floorplan, macros and pins

source [file join [file dirname [info script]] setup.tcl]

# Read the design
read_views
read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design menton_fsc
read_constraints

# Sum the cell area with every flip-flop already swapped for its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    incr flops
  }
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
puts [format "scan-mapped cell area %.1f um2 (%d flip-flops), macros %.1f um2" $cell_area $flops $macro_area]

# Size the core from the starting utilization, long side west to east
set site [[$db findMaster $::env(TAP_CELL)] getSite]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
set core_height [expr {$core_area / $core_width}]

# Round to whole sites and to an even number of rows
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {2 * int(round($core_height / $row_height / 2.0))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
save_stage 1_1_floorplan

# Place the macros
source [file join [file dirname [info script]] macros.tcl]
save_stage 1_2_macros

# Place the pins
source [file join [file dirname [info script]] pins.tcl]
save_stage 1_3_pins
