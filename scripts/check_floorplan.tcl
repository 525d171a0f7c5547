# Floorplan and scan check

source [file join [file dirname [info script]] .. flow setup.tcl]
if {[ord::get_db_block] eq "NULL"} {
  load_stage $::env(LAYOUT_STAGE)
}

# Targets of the floorplan and scan plan
set target_utilization 52.0
set target_aspect 1.6
set frozen_die_area 44300.0
set target_strips {west 10 east 60 north 14 south 4}
set target_channel 14.0
set target_band 22.0
set target_fill_gap 10.0
set target_chains 16
set top_signal_layer 7
set supply_layer M9

set block [ord::get_db_block]
set db [ord::get_db]
set failures {}
proc verdict {name faults} {
  global failures
  if {[llength $faults] == 0} {
    puts "PASS $name"
    return
  }
  puts "FAIL $name: [llength $faults]"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  lappend failures $name
}
proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer $name is no metal"
  }
  return $number
}

# Hold the settings to the plan
set faults {}
foreach {name target} [list STRIP_WEST [dict get $target_strips west] STRIP_EAST [dict get $target_strips east] \
  STRIP_NORTH [dict get $target_strips north] STRIP_SOUTH [dict get $target_strips south] \
  SRAM_CHANNEL $target_channel SRAM_BAND $target_band SRAM_FILL_GAP $target_fill_gap \
  SCAN_CHAINS $target_chains] {
  if {![near $::env($name) $target 1e-6]} {
    lappend faults "$name is $::env($name), the plan has $target"
  }
}
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
  lassign [split $::env($name) -] low high
  if {[layer_number $low] < 1 || [layer_number $high] > $top_signal_layer} {
    lappend faults "$name $::env($name) leaves M1 to M$top_signal_layer"
  }
}
foreach name {PIN_LAYER_HOR PIN_LAYER_VER} {
  if {[layer_number $::env($name)] > $top_signal_layer} {
    lappend faults "$name $::env($name) is above M$top_signal_layer"
  }
}
verdict "settings follow the plan" $faults

# Recompute the starting utilization from the netlist, with every flip-flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set file [open $::env(LAYOUT_NETLIST)]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name]} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $file
set core [$block getCoreArea]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set faults {}
if {$cell_area == 0.0 || $macro_area == 0.0} {
  lappend faults "no cells or macros read from $::env(LAYOUT_NETLIST)"
}
if {![near $utilization $target_utilization 0.5]} {
  lappend faults [format "starting utilization %.2f%%" $utilization]
}
if {![near [expr {$core_width / $core_height}] $target_aspect 0.02]} {
  lappend faults [format "core %.2f x %.2f um is not %.1f:1" $core_width $core_height $target_aspect]
}
verdict [format "core %.1f x %.1f um at %.2f%% starting utilization" $core_width $core_height $utilization] $faults

# Hold the die to the outline frozen at RTL freeze
set die [$block getDieArea]
set die_area [expr {[to_um [$die dx]] * [to_um [$die dy]]}]
set faults {}
if {$die_area > $frozen_die_area} {
  lappend faults [format "die area %.1f um2 is over %.1f um2" $die_area $frozen_die_area]
}
verdict [format "die %.1f um2 within the frozen outline" $die_area] $faults

# Find the macros by bank and SRAM
set data_srams [dict create]
set tag_srams [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[regexp {u_bank_(\d)\W+u_data\W+u_sram_(\d)\W+u_macro$} $name -> bank sram]} {
    dict set data_srams $bank,$sram $inst
  } elseif {[regexp {u_bank_(\d)\W+u_tag\W+u_sram_tag\W+u_macro$} $name -> bank]} {
    dict set tag_srams $bank $inst
  }
}

# Check each bank's group: its column, the mirrored west pair, the channel, way 0 on top and the tag SRAM between
set core_lx [to_um [$core xMin]]
set core_ly [to_um [$core yMin]]
set core_ux [to_um [$core xMax]]
set core_uy [to_um [$core yMax]]
set column_width [expr {($core_width - [dict get $target_strips west] - [dict get $target_strips east]) / 4.0}]
set faults {}
if {[dict size $data_srams] != 16 || [dict size $tag_srams] != 4 || [llength $macros] != 20} {
  lappend faults "found [dict size $data_srams] data and [dict size $tag_srams] tag SRAMs among [llength $macros] macros"
}
for {set bank 0} {$bank < 4 && [llength $faults] == 0} {incr bank} {
  set boxes {}
  for {set sram 0} {$sram < 4} {incr sram} {
    set inst [dict get $data_srams $bank,$sram]
    set box [$inst getBBox]
    dict set boxes $sram [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    set expected [expr {$sram % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend faults "bank $bank SRAM $sram is [$inst getOrient], not $expected"
    }
  }
  lassign [dict get $boxes 0] west_lx west_ly west_ux west_uy
  lassign [dict get $boxes 1] east_lx east_ly east_ux east_uy
  lassign [dict get $boxes 2] low_west_lx low_west_ly low_west_ux low_west_uy
  lassign [dict get $boxes 3] low_east_lx low_east_ly low_east_ux low_east_uy
  if {$west_lx != $low_west_lx || $east_lx != $low_east_lx || $west_ly != $east_ly || $low_west_ly != $low_east_ly} {
    lappend faults "bank $bank SRAMs are not in a 2 x 2 group"
  }
  if {![near [expr {$east_lx - $west_ux}] $target_channel 0.5]} {
    lappend faults [format "bank %d channel is %.2f um" $bank [expr {$east_lx - $west_ux}]]
  }
  set center [expr {$core_lx + [dict get $target_strips west] + ($bank + 0.5) * $column_width}]
  if {![near [expr {($west_lx + $east_ux) / 2.0}] $center 0.5]} {
    lappend faults [format "bank %d group is not centered in its column at %.2f um" $bank $center]
  }
  if {$west_ly <= $low_west_uy} {
    lappend faults "bank $bank way 0 is not above way 1"
  }
  if {![near [expr {$west_ly - $low_west_uy}] $target_band 1.1]} {
    lappend faults [format "bank %d band between the pairs is %.2f um" $bank [expr {$west_ly - $low_west_uy}]]
  }
  if {![near [expr {$core_uy - [dict get $target_strips north] - $west_uy}] $target_fill_gap 1.1]} {
    lappend faults [format "bank %d group top is %.2f um below the north strip" $bank \
      [expr {$core_uy - [dict get $target_strips north] - $west_uy}]]
  }
  if {$west_uy > $core_uy - [dict get $target_strips north] || $low_west_ly < $core_ly + [dict get $target_strips south]} {
    lappend faults "bank $bank group reaches into the north or south strip"
  }
  if {$bank == 0 && $west_lx < $core_lx + [dict get $target_strips west]} {
    lappend faults "bank 0 reaches into the west strip"
  }
  if {$bank == 3 && $east_ux > $core_ux - [dict get $target_strips east]} {
    lappend faults "bank 3 reaches into the east strip"
  }
  set tag [dict get $tag_srams $bank]
  set box [$tag getBBox]
  if {[to_um [$box yMin]] < $low_west_uy || [to_um [$box yMax]] > $west_ly \
    || [to_um [$box xMin]] < $west_ux - 1.0 || [to_um [$box xMax]] > $east_lx + 1.0} {
    lappend faults "bank $bank tag SRAM is not in the band between the pairs"
  }
}
verdict "macro positions and orientations" $faults

# Keep rows and cells out of the halo around each macro
set halo [to_dbu $::env(MACRO_HALO)]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  lassign $keepout lx ly ux uy
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $ux && $lx < [$row_box xMax] && [$row_box yMin] < $uy && $ly < [$row_box yMax]} {
      lappend faults "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
  dict set keepouts $inst $keepout
}
# Cells are held to the keep-outs once detailed placement has put them in the rows
set legalized [string match *dplace* $::env(LAYOUT_STAGE)]
foreach inst [$block getInsts] {
  if {!$legalized || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {macro keepout} $keepouts {
    lassign $keepout lx ly ux uy
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      lappend faults "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
verdict "macro keep-outs of $::env(MACRO_HALO) um" $faults

# Check pin sides and the order of the ports along each edge
set die [$block getDieArea]
set faults {}
set spans [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[layer_number $layer] > $top_signal_layer} {
    lappend faults "$name is on $layer"
  }
  if {[regexp {^cmd(\d)_} $name -> port]} {
    set side left
    set group cmd$port
  } elseif {[regexp {^rsp(\d)_} $name -> port]} {
    set side right
    set group rsp$port
  } elseif {[string match mem_* $name]} {
    set side top
    set group mem
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    set side bottom
    set group scan$chain
  } elseif {$name in {clk rst_n scan_en}} {
    set side bottom
    set group control
  } else {
    lappend faults "$name belongs to no port group"
    continue
  }
  set on_side [switch $side {
    left {expr {[$box xMin] == [$die xMin]}}
    right {expr {[$box xMax] == [$die xMax]}}
    top {expr {[$box yMax] == [$die yMax]}}
    bottom {expr {[$box yMin] == [$die yMin]}}
  }]
  if {!$on_side} {
    lappend faults "$name is not on the $side edge"
  }
  set along [expr {$side in {left right} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  if {[dict exists $spans $group]} {
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
  } else {
    dict set spans $group [list $along $along]
  }
}
foreach kind {cmd rsp} {
  for {set port 0} {$port < 3} {incr port} {
    set next [expr {$port + 1}]
    if {![dict exists $spans $kind$port] || ![dict exists $spans $kind$next]} {
      lappend faults "$kind port $port or $next has no pins"
      continue
    }
    if {[lindex [dict get $spans $kind$port] 0] <= [lindex [dict get $spans $kind$next] 1]} {
      lappend faults "$kind port $port is not wholly north of port $next"
    }
  }
}
for {set chain 0} {$chain < $target_chains - 1} {incr chain} {
  set next [expr {$chain + 1}]
  if {![dict exists $spans scan$chain] || ![dict exists $spans scan$next]} {
    lappend faults "scan ports of chain $chain or $next missing"
    continue
  }
  if {[lindex [dict get $spans scan$chain] 1] >= [lindex [dict get $spans scan$next] 0]} {
    lappend faults "scan ports of chain $chain are not west of chain $next"
  }
}
verdict "pin sides, order and layers" $faults

# Check the routing layers stored in the design and the supply layers of the grid
set tech [$db getTech]
set faults {}
if {[$block getMinRoutingLayer] < 1 || [$block getMaxRoutingLayer] > $top_signal_layer} {
  lappend faults "routing layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer] leave M1 to M$top_signal_layer"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend faults "no net $name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $layers} {
      lappend faults "$name has no straps on $layer"
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend faults "$name has no block pin"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend faults "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > $top_signal_layer} {
      lappend faults "[$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
verdict "signals on M1 to M$top_signal_layer, supplies on M8 and M9, supply pins on $supply_layer" $faults

# Trace the scan chains from scan_in to scan_out once they are stitched
proc net_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  } else {
    lappend others [$inst getName]
  }
}
set faults {}
if {[llength $others] > 0} {
  lappend faults "[llength $others] flip-flops have no scan, such as [lindex $others 0]"
}
# Follow a net through buffers and inverters to the scan inputs and ports that it reaches
proc scan_reach {net} {
  set inputs {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $inputs $ports]
}

set stitched [expr {[$block findNet scan_tie] eq "NULL"}]
if {$stitched} {
  set seen [dict create]
  set lengths {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      lappend faults "no scan_in\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
      lassign [scan_reach $net] inputs ports
      set ports [lsearch -all -inline -glob $ports "scan_out*"]
      if {[llength $inputs] == 1 && [llength $ports] == 0} {
        set next [lindex $inputs 0]
        if {[dict exists $seen [$next getName]]} {
          lappend faults "[$next getName] is in two chains"
          break
        }
        dict set seen [$next getName] $chain
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
      } elseif {[llength $inputs] == 0 && $ports eq [list "scan_out\[$chain\]"]} {
        break
      } else {
        lappend faults "chain $chain forks or breaks after $length flip-flops: [llength $inputs] scan inputs and ports {$ports} next"
        break
      }
    }
    if {$last ne "" && [regexp {reset_sync_q\W*0\W*} [$last getName]]} {
      lappend faults "chain $chain ends on the first reset synchronizer stage"
    }
    lappend lengths $length
  }
  if {[dict size $seen] != [llength $flops]} {
    lappend faults "chains hold [dict size $seen] of [llength $flops] scan flip-flops"
  }
  if {[llength $lengths] == $target_chains} {
    set average [expr {double([llength $flops]) / $target_chains}]
    foreach length $lengths {
      if {abs($length - $average) > 0.02 * $average + 1} {
        lappend faults "chain lengths $lengths are not balanced"
        break
      }
    }
  }
  set chain_summary "[llength $lengths] chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end] flip-flops"
} else {
  set chain_summary "chains not yet stitched"
}

# Check that scan enable reaches every scan input through buffers, or pairs of inverters
set enable_pins 0
set pending [list [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV $kind]}]]
    } elseif {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
      incr enable_pins
    }
  }
}
set scan_inputs 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL"} {
    incr scan_inputs
  }
}
if {$enable_pins != $scan_inputs} {
  lappend faults "scan enable reaches $enable_pins of $scan_inputs SE pins"
}
verdict "full scan, $chain_summary" $faults

if {[llength $failures] > 0} {
  error "floorplan check failed: [join $failures {, }]"
}
puts "floorplan check passed"
