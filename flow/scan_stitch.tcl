# Scan chains and scan enable tree

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_1_gplace

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set band_height 1.08

proc center {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Split items {x y object} into equal slices from west to east
proc slices {items count} {
  set items [lsort -real -index 0 $items]
  set total [llength $items]
  set result {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# Order items {x y object} in bands of rows, alternating direction, upwards or downwards
proc serpentine {items upwards} {
  global band_height
  set keyed {}
  foreach item $items {
    lassign $item x y
    set band [expr {int(floor($y / $band_height))}]
    if {!$upwards} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $item]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set result {}
  foreach entry $keyed {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Order a slice up its west half and down its east half, so that both ends lie at the south edge
proc slice_order {items} {
  set items [lsort -real -index 0 $items]
  set half [expr {[llength $items] / 2}]
  return [concat [serpentine [lrange $items 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $items $half end] 0]]
}

# Order a slice's flip-flops nearest first from its south west corner, where
# a flip-flop on another clock net than the last one counts SCAN_CLOCK_PENALTY
# um farther. A link between two clock nets can need several hold buffers,
# while one inside a group sees only the skew of one branch of the tree; the
# penalty keeps the chain within a group unless that costs more wire.
proc clock_group_order {items} {
  set penalty $::env(SCAN_CLOCK_PENALTY)
  set keyed {}
  set x inf
  set y inf
  foreach item $items {
    lassign $item item_x item_y inst
    lappend keyed [list $item_x $item_y [[[$inst findITerm CLK] getNet] getName] $item]
    set x [expr {min($x, $item_x)}]
    set y [expr {min($y, $item_y)}]
  }
  set clock ""
  set result {}
  while {[llength $keyed] > 0} {
    set best 0
    set best_cost inf
    set index 0
    foreach entry $keyed {
      lassign $entry item_x item_y item_clock
      set cost [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$item_clock ne $clock} {
        set cost [expr {$cost + $penalty}]
      }
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $keyed $best] x y clock item
    lappend result $item
    set keyed [lreplace $keyed $best $best]
  }
  return $result
}

proc new_buffer {name input output location} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign $location x y
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc remove_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {[llength [$net getITerms]] == 1 && $driver ne "NULL"} {
    odb::dbInst_destroy [$driver getInst]
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Collect the scan flip-flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [center $inst] $inst]
  }
}
puts "stitching [llength $flops] scan flip-flops into $chains chains"

set chain 0
foreach slice [slices $flops $chains] {
  set order {}
  foreach item [clock_group_order $slice] {
    lappend order [lindex $item 2]
  }

  # End no chain on the first stage of the reset synchronizer
  if {[regexp {reset_sync_q\W*0\W*} [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # Buffer scan_in and feed the first flip-flop
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set in_net [$port_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $in_net
  }
  set first_net [odb::dbNet_create $block scan_chain_${chain}_in]
  new_buffer scan_in_buffer_$chain $in_net $first_net [center [lindex $order 0]]
  [[lindex $order 0] findITerm SI] connect $first_net

  # Link each flip-flop's QN to the next one's SI
  set previous [lindex $order 0]
  set link 0
  foreach inst [lrange $order 1 end] {
    set net [[$previous findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_link_$link]
      [$previous findITerm QN] connect $net
    }
    [$inst findITerm SI] connect $net
    set previous $inst
    incr link
  }

  # Drive scan_out through a buffer, in place of the constant that synthesis left
  set out_net [$port_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port_out connect $out_net
  }
  set driver [net_driver $out_net]
  if {$driver ne "NULL"} {
    set old_input NULL
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm A]
    if {$input ne "NULL"} {
      set old_input [$input getNet]
    }
    odb::dbInst_destroy $driver_inst
    remove_if_unloaded $old_input
  }
  set last_net [[$previous findITerm QN] getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block scan_chain_${chain}_out]
    [$previous findITerm QN] connect $last_net
  }
  new_buffer scan_out_buffer_$chain $last_net $out_net [center $previous]
  set crossings 0
  foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
    if {[[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet]} {
      incr crossings
    }
  }
  puts "chain $chain: [llength $order] flip-flops, $crossings links between clock nets, [[lindex $order 0] getName] to [$previous getName]"
  incr chain
}

# Remove the tie that held the scan inputs
set tie_net [$block findNet scan_tie]
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] > 1} {
    error "scan inputs still tied: [expr {[llength [$tie_net getITerms]] - 1}]"
  }
  remove_if_unloaded $tie_net
}

# Gather the scan enable pins, through any buffers that placement put on the net
set port [$block findBTerm $::env(SCAN_ENABLE)]
set port_net [$port getNet]
set sinks {}
set old_buffers {}
set pending [list [list $port_net 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name -> kind]} {
      lappend old_buffers $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV $kind]}]]
    } elseif {$inverted} {
      error "scan enable reaches [$inst getName] inverted"
    } else {
      lappend sinks [concat [center $inst] $iterm]
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
foreach item $sinks {
  [lindex $item 2] disconnect
}

# Build the scan enable tree: a root buffer at the pin, one for each chain's slice, and leaves of a few dozen pins
set root_net [odb::dbNet_create $block scan_enable_root]
set pin [$port getBBox]
new_buffer scan_enable_root_buffer $port_net $root_net [list [to_um [$pin xMin]] [to_um [$pin yMax]]]
set fanout $::env(SCAN_TREE_FANOUT)
set leaves 0
set slice_index 0
foreach slice [slices $sinks $chains] {
  set slice_net [odb::dbNet_create $block scan_enable_slice_$slice_index]
  set ordered [slice_order $slice]
  set slice_x 0.0
  set slice_y 0.0
  set groups 0
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set leaf_net [odb::dbNet_create $block scan_enable_leaf_$leaves]
    set x 0.0
    set y 0.0
    foreach item $group {
      lassign $item sink_x sink_y iterm
      $iterm connect $leaf_net
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    new_buffer scan_enable_leaf_buffer_$leaves $slice_net $leaf_net [list $x $y]
    set slice_x [expr {$slice_x + $x}]
    set slice_y [expr {$slice_y + $y}]
    incr groups
    incr leaves
  }
  new_buffer scan_enable_slice_buffer_$slice_index $root_net $slice_net \
    [list [expr {$slice_x / $groups}] [expr {$slice_y / $groups}]]
  incr slice_index
}
puts "scan enable tree: [llength $sinks] pins, $leaves leaf buffers, $chains slice buffers"

global_connect
save_stage 4_2_stitch
