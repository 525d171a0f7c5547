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

# Take the outline frozen at RTL freeze, and report the starting utilization against it
set site [[$db findMaster $::env(TAP_CELL)] getSite]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set sites [expr {int(round($::env(CORE_WIDTH) / $site_width))}]
set rows [expr {int(round($::env(CORE_HEIGHT) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width - $::env(CORE_WIDTH)) > 1e-6 || abs($core_height - $::env(CORE_HEIGHT)) > 1e-6 || $rows % 2} {
  error "core $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um is not a whole number of sites and an even number of rows"
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites $die_width $die_height]
puts [format "starting utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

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
