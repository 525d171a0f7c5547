# Clock tree

source [file join [file dirname [info script]] setup.tcl]
set started [clock seconds]

# Read both corners' libraries, then the placed design. Only the 2021 and
# 2022 views are taken, because the kit also ships a later copy of the RVT
# fast cells under the same library name.
define_corners slow fast
foreach corner {slow fast} suffix {SS FF} {
  foreach vt $::env(LAYOUT_VT) {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${suffix}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $::env(LAYOUT_MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $layout_dir/4_3_dplace.odb
read_constraints
revision_budgets
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $layout_dir/reports
file mkdir $reports

# Take the SRAM clock pins off the clock, so that the tree balances registers only
set clock_net [$block findNet clk]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}
puts "took [llength $sram_clock_pins] SRAM clock pins off clk"

# Build the register tree in LVT buffers
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW) -no_inverters
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean of early and late clock arrival at a pin in one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Collect the tree's buffers, and the nets of its ungated part with the arrival at each driver
set tree_nets {}
set tree_arrivals {}
set tree_cells {}
set pending [list [list $clock_net 1]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net ungated
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    set next [$output getNet]
    if {[string match BUF* $master]} {
      lappend tree_cells [$inst getName]
      if {$ungated} {
        lassign [$inst getLocation] x y
        set arrival [clock_arrival [get_pins [$inst getName]/Y] fast]
        lappend tree_nets [list $next $arrival [to_um $x] [to_um $y]]
        dict set tree_arrivals $next $arrival
      }
    }
    lappend pending [list $next [expr {$ungated && [string match BUF* $master]}]]
  }
}
puts "tree: [llength $tree_cells] buffers, [llength $tree_nets] ungated nets"

# Hang each SRAM clock pin on a buffer of its own, fed from the tree net and
# in the size that put it SRAM_CLOCK_LEAD ahead of the registers that drive
# the SRAM inputs timed by that pin (r* by rclk, w* by wclk). The lead is
# set at the fast corner, where hold at the SRAM inputs binds. Sizes whose
# edge at the pin is slower than CTS_MAX_SLEW are not taken.
set sizes $::env(SRAM_CLOCK_BUFFERS)
set db [ord::get_db]
set halo [to_dbu $::env(MACRO_HALO)]

# Return the SRAM clock pin's arrival with its buffer in each size whose edge is sharp enough
proc size_arrivals {pin buffer} {
  global sizes db
  set arrivals {}
  foreach size $sizes {
    $buffer swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    if {[get_property $pin slew_max] <= $::env(CTS_MAX_SLEW)} {
      dict set arrivals $size [clock_arrival $pin fast]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no buffer size gives [get_full_name $pin] an edge within $::env(CTS_MAX_SLEW) ps"
  }
  return $arrivals
}

# Return the distance in um from a place to the nearest pin of a net
proc net_distance {net x y} {
  set nearest 1e9
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set nearest [expr {min($nearest, abs([to_um $pin_x] - $x) + abs([to_um $pin_y] - $y))}]
  }
  return $nearest
}

# Feed a buffer from the tree net, and give it the size, that bring its SRAM
# pin nearest the target: rank the nets by the delays measured on the present
# one, try the three best in their best size, then size the buffer on the winner
proc hang {clock_pin buffer target} {
  global tree_nets tree_arrivals sizes db
  set pin [get_pins [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]]
  set input [$buffer findITerm A]
  lassign [$buffer getLocation] x y
  set x [to_um $x]
  set y [to_um $y]
  set from [$input getNet]
  set delays {}
  dict for {size arrival} [size_arrivals $pin $buffer] {
    dict set delays $size [expr {$arrival - [dict get $tree_arrivals $from]}]
  }
  set ranked {}
  foreach entry $tree_nets {
    lassign $entry net arrival
    set distance [net_distance $net $x $y]
    set cost 1e9
    dict for {size delay} $delays {
      set size_cost [expr {abs($arrival + $delay - $target) + 0.1 * $distance}]
      if {$size_cost < $cost} {
        set cost $size_cost
        set net_size $size
      }
    }
    lappend ranked [list $cost $net $net_size]
  }
  set best_error 1e9
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 2] {
    lassign $candidate cost net size
    $input disconnect
    $input connect $net
    $buffer swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival $pin fast] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  $input disconnect
  $input connect $best_net
  set best_error 1e9
  dict for {size arrival} [size_arrivals $pin $buffer] {
    if {abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best_size $size
    }
  }
  $buffer swapMaster [$db findMaster $best_size]
}

set hung {}
foreach clock_pin $sram_clock_pins {
  set inst [$clock_pin getInst]
  set name [$inst getName]
  set pin_name [[$clock_pin getMTerm] getName]
  set side [string index $pin_name 0]

  # Find the registers behind the inputs of this pin and their mean clock arrival
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *clk $input_name]
      && [string index $input_name 0] eq $side} {
      lappend inputs [get_pins $name/$input_name]
    }
  }
  set total 0.0
  set count 0
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {![string match SDFH* [get_property $cell ref_name]]} {
      continue
    }
    set total [expr {$total + [clock_arrival [get_pins [get_full_name $cell]/CLK] fast]}]
    incr count
  }
  if {$count == 0} {
    error "no registers drive the inputs of $name/$pin_name"
  }
  set target [expr {$total / $count - $::env(SRAM_CLOCK_LEAD)}]

  # Place the buffer in the channel beside the pin, outside the keep-out, and feed it from the nearest tree net
  set pin_box [$clock_pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set pin_x [expr {[$macro_box xMin] - $halo - [to_dbu 2.0]}]
  } else {
    set pin_x [expr {[$macro_box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $sizes 0]] ${name}_${pin_name}_buffer]
  set sram_clock [odb::dbNet_create $block ${name}_${pin_name}]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $sram_clock
  $clock_pin connect $sram_clock
  set nearest ""
  foreach entry $tree_nets {
    lassign $entry net arrival net_x net_y
    set distance [expr {abs($net_x - [to_um $pin_x]) + abs($net_y - [to_um $pin_y])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  [$buffer findITerm A] connect $nearest
  lappend hung [list $clock_pin $buffer $target]
}

# Choose from legal places, then choose again where legalizing the chosen sizes moved a buffer
detailed_placement
foreach entry $hung {
  hang {*}$entry
}
detailed_placement
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry clock_pin buffer target
  set pin [get_pins [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]]
  if {abs([clock_arrival $pin fast] - $target) > $::env(SRAM_CLOCK_TOLERANCE)} {
    hang {*}$entry
  }
}
detailed_placement
estimate_parasitics -placement
set sram_buffers {}
foreach entry $hung {
  lassign $entry clock_pin buffer target
  set pin [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]
  set reached [clock_arrival [get_pins $pin] fast]
  lappend sram_buffers [$buffer getName]
  puts [format "%s: registers %.1f ps, clock %.1f ps, lead %.1f ps, %s from %s" $pin \
    [expr {$target + $::env(SRAM_CLOCK_LEAD)}] $reached [expr {$target + $::env(SRAM_CLOCK_LEAD) - $reached}] \
    [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName]]
}

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
revision_budgets
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_timing [format "after the tree: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
puts $tree_timing
save_stage 5_1_tree

# Keep the tree as built, so that repairs leave the SRAM leads alone
set_dont_touch [concat $tree_cells $sram_buffers]

# Repair setup
repair_design
repair_timing -setup
saturation_cones_to_slvt

# Give the launching flip-flop of each scan link with less than
# HOLD_SWAP_BELOW of hold slack at the fast corner the RVT twin, where its
# own paths keep HOLD_SWAP_SLACK of setup slack. Links between the branches
# of two clock gates share little of the tree, so the derates leave them
# short by a few ps, and the slower clock to output of RVT covers most of
# that without a cell.
proc fast_hold_slack {pin} {
  with_output_to_variable text {report_slack -scene fast -digits 3 $pin}
  if {![regexp {r (-?[\d.]+):[^f]*f (-?[\d.]+):} $text -> rise fall]} {
    return ""
  }
  return [expr {min($rise, $fall)}]
}
set slow_flops {}
foreach pin [get_pins -hierarchical */SI] {
  set slack [fast_hold_slack $pin]
  if {$slack eq "" || $slack >= $::env(HOLD_SWAP_BELOW)} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_property $driver instance]
    if {[regexp {^(SDFHx\d)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]
      && [get_property $driver slack_max] >= $::env(HOLD_SWAP_SLACK)
      && [get_property [get_pins [get_full_name $cell]/D] slack_max] >= $::env(HOLD_SWAP_SLACK)} {
      dict set slow_flops [get_full_name $cell] ${base}_ASAP7_75t_R
    }
  }
}
dict for {name master} $slow_flops {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
puts "[dict size $slow_flops] scan link launch flip-flops swapped to RVT"
estimate_parasitics -placement

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_CTS)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing at both corners and the tree
set summary [open $reports/5_2_cts.summary.txt w]
puts $summary $tree_timing
foreach corner {slow fast} {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts $line
  puts $summary $line
}
set hold_buffers [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts $summary "hold buffers: $hold_buffers; scan launch flip-flops in RVT: [dict size $slow_flops]"
puts $summary [format "run time: %d s" [expr {[clock seconds] - $started}]]
close $summary
puts "hold buffers: $hold_buffers"
report_cts -out_file $reports/5_1_tree.rpt
set ::env(LAYOUT_STAGE) 5_2_cts
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

save_stage 5_2_cts
