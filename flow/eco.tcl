# Functional ECO on the routed base

source [file join [file dirname [info script]] setup.tcl]
set started [clock seconds]
set base_dir $::env(ECO_BASE_DIR)
set base_stage $::env(ECO_BASE_STAGE)

# Read both corners' libraries, then the base's final database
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
read_db $base_dir/$base_stage.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set reports $layout_dir/reports
file mkdir $reports
set summary_lines {}
proc note {line} {
  global summary_lines
  puts $line
  lappend summary_lines $line
}

# Take away the fill, which comes back at the end
remove_fillers

# Record every cell of the base: master, place, orientation and status
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
note "base: [dict size $base_cells] cells in $base_dir/$base_stage.odb, fill removed"

# Find a cell or net by its netlist name, whose brackets the database may escape
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] named $name in the database"
}

# Keep M5 off the SRAMs' pin columns while routing, as the flow's routes did
set pin_layer [[ord::get_db_tech] findLayer $::env(SRAM_PIN_KEEPOUT_LAYER)]
set reach [to_dbu $::env(SRAM_PIN_KEEPOUT)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set pin_box [[$inst findITerm [$mterm getName]] getBBox]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  odb::dbObstruction_create $block $pin_layer [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Apply the edit list
# Nets whose pins change lose their wires before the incremental route, so
# that the router routes them whole.
set routed_state [dict create]
dict for {name state} $base_cells {
  lassign $state master location
  dict set routed_state $name [list [[$db findMaster $master] getWidth] $location]
}
global_route -start_incremental
set new_cells [dict create]
set touched_nets [dict create]
set spares_used 0
set spare_cells [dict create]
set new_nets [dict create]
set spares_swapped 0
set removed_cells 0
set replaced_cells 0
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] 1
  }
}
proc edit_inst {name} {
  global new_cells
  if {[dict exists $new_cells $name]} {
    return [dict get $new_cells $name]
  }
  return [find_object Inst $name]
}
proc edit_net {name} {
  return [find_object Net $name]
}
proc attach {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  # The nets that the base keeps for the revision are do-not-touch; they
  # stay so once their new loads are on
  set net [edit_net $net_name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

set edits [open $::env(ECO_EDITS)]
set lines [split [read $edits] "\n"]
close $edits
foreach line $lines {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name for $name"
      }
      dict set new_cells $name [odb::dbInst_create $block $master $name]
    }
    spare {
      lassign $words - name spare_name master_name
      set inst [find_object Inst $spare_name]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
          touch [$iterm getNet]
          $iterm disconnect
        }
      }
      set master [$db findMaster $master_name]
      if {[$inst getMaster] ne $master && [$master getWidth] == [[$inst getMaster] getWidth]} {
        $inst swapMaster $master
        incr spares_swapped
      }
      dict set new_cells $name $inst
      dict set spare_cells [$inst getName] 1
      incr spares_used
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
      dict set new_nets [lindex $words 1] 1
    }
    replace {
      # Give a cell a larger function in its own place, under its own name
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      set inst [find_object Inst $name]
      set real_name [$inst getName]
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set kept {}
      foreach pair [lrange $words 3 end] {
        lassign [split $pair =] old new
        set net [[$inst findITerm $old] getNet]
        if {$net ne "NULL"} {
          lappend kept $new $net
          touch $net
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $master $real_name]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      foreach {pin net} $kept {
        [$inst findITerm $pin] connect $net
      }
      incr replaced_cells
    }
    connect - reconnect {
      lassign $words - inst_name pin net_name
      attach [edit_inst $inst_name] $pin $net_name
    }
    disconnect {
      lassign $words - inst_name pin
      set iterm [[edit_inst $inst_name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
    }
    remove {
      set inst [find_object Inst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    }
    default {
      error "edit not understood: $line"
    }
  }
}

# Destroy the nets that the edits left without pins
set dropped_nets 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr dropped_nets
  }
}
note "edits: [dict size $new_cells] new cells ($spares_used of them spares, $spares_swapped swapped),\
  $replaced_cells cells given a larger function, $removed_cells cells removed,\
  $dropped_nets nets left without pins destroyed"

# Place the new cells at the centroid of their connections
# An existing net counts by its driver, a new net by all its other pins; new
# cells take each other's estimates over a few rounds.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Spares that the edits use go to their connections too, so that they do not
# crowd the grid where the base left them; each counts as a moved cell.
set fresh [dict create]
dict for {name inst} $new_cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"
      || ($::env(ECO_MOVE_SPARES) && [dict exists $spare_cells [$inst getName]])} {
    dict set fresh $name $inst
  }
}
# A cell that feeds registers alone, such as an OR or AO22 ahead of a data
# pin, goes beside them
proc register_loads {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $inst || ![$other isInputSignal]} {
        continue
      }
      if {![[[$other getInst] getMaster] isSequential]} {
        return {}
      }
      lappend points [inst_center [$other getInst]]
    }
  }
  return $points
}
set estimate [dict create]
for {set round 0} {$round < 10} {incr round} {
  dict for {name inst} $fresh {
    set points [register_loads $inst]
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set estimate $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set new_net [dict exists $new_nets [$net getName]]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst eq $inst || (!$new_net && ![$other isOutputSignal])} {
          continue
        }
        if {[dict exists $fresh $other_name]} {
          if {[dict exists $estimate $other_name]} {
            lappend points [dict get $estimate $other_name]
          }
        } else {
          lappend points [inst_center $other_inst]
        }
      }
    }
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set estimate $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
# Keep the new cells clear of the macros. The centroid of an ALU's
# connections falls on its tag macro, and cells legalized against a macro's
# edge crowd the wires that come down beside it to the cells' pins.
set clearance [to_dbu $::env(ECO_MACRO_CLEARANCE)]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
proc clear_of_macros {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
    }
  }
  return [list $x $y]
}
set cleared_cells 0
dict for {name inst} $fresh {
  if {![dict exists $estimate $name]} {
    error "new cell $name has no placed neighbour"
  }
  lassign [dict get $estimate $name] x y
  lassign [clear_of_macros $x $y] clear_x clear_y
  if {$clear_x != $x || $clear_y != $y} {
    incr cleared_cells
    set x $clear_x
    set y $clear_y
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
note "placement: [dict size $fresh] new and used spare cells placed at their connections, $cleared_cells of them\
  moved clear of a macro"

# Legalize with every base cell locked, then give them back their status
# Only new and resized cells may move.
proc legalize {} {
  global block base_cells spare_cells
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$::env(ECO_MOVE_SPARES) && [dict exists $spare_cells $name]} {
      continue
    }
    if {[dict exists $base_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [$inst getMaster] eq [[ord::get_db] findMaster [lindex [dict get $base_cells $name] 0]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# Fence the repairs to the new logic and the cells given a larger function:
# every other cell and net is left as it is
proc fence {on} {
  global block fenced new_cells base_cells
  if {!$on} {
    foreach object $fenced {
      $object setDoNotTouch 0
    }
    set fenced {}
    return
  }
  set fenced {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && ![dict exists $new_cells $name] && ![$inst isDoNotTouch]
        && [[$inst getMaster] getName] eq [lindex [dict get $base_cells $name] 0]} {
      $inst setDoNotTouch 1
      lappend fenced $inst
    }
  }
  foreach net [$block getNets] {
    if {![string match eco_net_* [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      set free 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![dict exists $base_cells [[$iterm getInst] getName]]} {
          set free 1
        }
      }
      if {!$free} {
        $net setDoNotTouch 1
        lappend fenced $net
      }
    }
  }
}

# Buffer and size the new nets on wires estimated from the placement
# The flow's move of the saturation cones to SLVT is left out: its swaps
# would reroute every net that they touch, and the new cells already take
# the threshold of the cells they join.
estimate_parasitics -placement
fence 1
repair_design
fence 0
legalize

# Count the changes against the base and write them with the summary
proc report_changes {} {
  global block base_cells rerouted reports
  set added [dict create]
  set resized [dict create]
  set moved 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {![dict exists $base_cells $name]} {
      dict incr added $master
      continue
    }
    incr kept
    lassign [dict get $base_cells $name] base_master location orient
    if {$master ne $base_master} {
      dict incr resized "$base_master -> $master"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  set added_count 0
  dict for {master count} $added {
    incr added_count $count
  }
  set resized_count 0
  dict for {change count} $resized {
    incr resized_count $count
  }
  note "cells added: $added_count; removed: [expr {[dict size $base_cells] - $kept}];\
    resized or swapped: $resized_count; moved: $moved of $kept\
    ([format %.2f [expr {100.0 * $moved / $kept}]]%); nets routed again: [dict size $rerouted]"
  set file [open $reports/eco.changes.rpt w]
  puts $file "Cells added by master"
  foreach master [lsort [dict keys $added]] {
    puts $file [format "  %-32s %5d" $master [dict get $added $master]]
  }
  puts $file "\nCells resized or swapped"
  foreach change [lsort [dict keys $resized]] {
    puts $file [format "  %-60s %5d" $change [dict get $resized $change]]
  }
  close $file
}

proc write_summary {} {
  global reports summary_lines
  set file [open $reports/eco.summary.txt w]
  puts $file [join $summary_lines "\n"]
  close $file
}

# Route the changed nets: destroy their wires, route globally, then in detail
# A net has changed where a cell on it is new, gone, moved or of another
# width, or where a pin of a cell that is not the base's has another net.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getWidth] [$inst getLocation] $nets]
}
proc snapshot {} {
  global block base_cells
  set state [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} {
      dict set state $name [list [[$inst getMaster] getWidth] [$inst getLocation]]
    } else {
      dict set state $name [cell_state $inst]
    }
  }
  return $state
}
# Nets that the router's violation report names
proc violation_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  if {[dict size $names] == 0} {
    error "the router reports violations, but $report names no net"
  }
  return [dict keys $names]
}
proc route_changes {label} {
  global block touched_nets base_cells reports rerouted routed_state
  set now [snapshot]
  dict for {name state} $now {
    if {![dict exists $routed_state $name] || [dict get $routed_state $name] ne $state} {
      foreach iterm [[$block findInst $name] getITerms] {
        touch [$iterm getNet]
      }
      if {[dict exists $routed_state $name] && [llength [dict get $routed_state $name]] == 3} {
        foreach net_name [lindex [dict get $routed_state $name] 2] {
          if {$net_name ne ""} {
            dict set touched_nets $net_name 1
          }
        }
      }
    }
  }
  dict for {name state} $routed_state {
    if {![dict exists $now $name] && [llength $state] == 3} {
      foreach net_name [lindex $state 2] {
        if {$net_name ne ""} {
          dict set touched_nets $net_name 1
        }
      }
    }
  }
  set count 0
  dict for {name -} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set rerouted $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  set touched_nets [dict create]
  global_route -end_incremental
  lassign [split $::env(SIGNAL_LAYERS) -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco.drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  note "$label: $count nets routed again, router violations: $violations"

  # Where the router stops with violations, which it does once their count no
  # longer falls in one call, take away the wires of every net that a
  # violation names and route those nets again from the global route
  for {set call 2} {$violations > 0 && $call <= $::env(ECO_ROUTE_CALLS)} {incr call} {
    set named [violation_nets $reports/eco.drc.rpt]
    global_route -start_incremental
    set cleared 0
    foreach name $named {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "the router's violation report names a net $name that the database does not have"
      }
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] 1
        incr cleared
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco.drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    note "$label, call $call of the router, $cleared nets of the violations routed anew: violations $violations"
  }
  set routed_state [snapshot]

  # Stop on violations, which also keep the extraction from running, once
  # the database and the counts are written
  if {$violations > 0} {
    write_db $::layout_dir/eco_rejected.odb
    report_changes
    write_summary
    error "the router left $violations violations; the design is saved as eco_rejected.odb"
  }
}
set rerouted [dict create]
route_changes "first route"

# Time the extracted wires at both corners; the timer takes them through SPEF
proc time_extracted {name} {
  global platform layout_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout_dir/$name.spef
  read_spef $layout_dir/$name.spef
}
proc report_slack {label} {
  foreach corner {slow fast} {
    note [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
write_db $layout_dir/eco_route.odb
time_extracted eco_route
report_slack "first route"

# Repair setup and hold of the new logic on the extracted wires, and route again
global_route -start_incremental
fence 1
repair_timing -setup -skip_cell_moves -skip_pin_swap -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_DROUTE) -skip_cell_moves -skip_pin_swap
fence 0
legalize
route_changes "second route"
note "antenna violations: [check_antennas -report_file $reports/eco.antenna.rpt]"

# Take away the keep-outs over the SRAM pin columns, which were for the router alone
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $::env(SRAM_PIN_KEEPOUT_LAYER)} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Fill every gap in the rows again and write the final database and DEF
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
report_changes

# Report timing at both corners, the loops and the tree
time_extracted final
report_slack "final"
foreach {loop unit registers} {forward u_alu {fwd_word_q} refill u_alu {t_refill_q} \
    pending-miss u_pmt {entry_line_q entry_valid_q}} {
  set worst ""
  foreach register $registers {
    foreach pin [get_pins -quiet -hierarchical "u_bank_*${unit}*${register}*/D"] {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no endpoints of the $loop registers"
  }
  note [format "%s registers: worst setup slack %.1f ps" $loop $worst]
}
set worst ""
for {set bank 0} {$bank < 4} {incr bank} {
  set slack [stamp_path_slack $bank]
  if {$slack eq "" || $slack eq "INF"} {
    error "no timed stamp paths in bank $bank"
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
note [format "stamp paths: worst setup slack %.1f ps" $worst]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/eco.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/eco.hold.rpt
report_checks -path_delay max -to [get_pins -hierarchical u_bank_*u_alu*fwd_word_q*/D] -group_path_count 4 \
  -fields {slew cap fanout} > $reports/eco.forward.rpt
set ::env(LAYOUT_STAGE) eco
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

# Report slew, load and fanout with scan_en free, as the sign-off counts them
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco.electrical.rpt

# Write the netlist without taps and fill
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $layout_dir/final.v
note [format "run time: %d s" [expr {[clock seconds] - $started}]]
write_summary
puts "saved $layout_dir/final.odb, final.def and final.v"
