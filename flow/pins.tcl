# Pins by edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set gap $::env(PIN_CORNER_GAP)

# Give each port group its own stretch of an edge, port 0 at the north end
proc port_stretch {index count length} {
  global gap
  set step [expr {($length - 2 * $gap) / $count}]
  set high [expr {$length - $gap - $index * $step}]
  set low [expr {$high - $step}]
  return [format "%.3f-%.3f" $low $high]
}

# Place the commands on the west edge and the responses on the east edge
for {set port 0} {$port < 4} {incr port} {
  set stretch [port_stretch $port 4 $die_height]
  set_io_pin_constraint -region left:$stretch -pin_names [get_ports "cmd${port}_*"]
  set_io_pin_constraint -region right:$stretch -pin_names [get_ports "rsp${port}_*"]
}

# Place the memory link on the north edge
set_io_pin_constraint -region top:$gap-[expr {$die_width - $gap}] -pin_names [get_ports {mem_*}]

# Place clock, reset and scan enable in the middle of the south edge
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region bottom:[expr {$middle - 6}]-[expr {$middle + 6}] \
  -pin_names [get_ports {clk rst_n scan_en}]

# Place each chain's scan ports under its stretch of the die, west to east
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set stretch [port_stretch [expr {$chains - 1 - $chain}] $chains $die_width]
  set_io_pin_constraint -region bottom:$stretch -pin_names [get_ports "scan_in\[$chain\] scan_out\[$chain\]"]
}

place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) -corner_avoidance $gap
