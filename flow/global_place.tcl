# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan
read_constraints
revision_budgets

# Buffer the ports, so that every port that switches has a cell of its own
buffer_ports

# Hold each bank in its column and the response side in the east strip.
# The placer keeps every other cell out of these regions, so gates join the
# region of their nearest register, counted in nets from it; gates nearest
# the ports' and the link's registers stay in the strips.
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_width [expr {([to_um [$core dx]] - $::env(STRIP_WEST) - $::env(STRIP_EAST)) / 4.0}]
set region_bottom [expr {[$core yMin] + [to_dbu $::env(STRIP_SOUTH)]}]
set region_top [expr {[$core yMax] - [to_dbu $::env(STRIP_NORTH)]}]
set regions {}
for {set bank 0} {$bank < 4} {incr bank} {
  set west [expr {[$core xMin] + [to_dbu [expr {$::env(STRIP_WEST) + $bank * $column_width}]]}]
  set east [expr {[$core xMin] + [to_dbu [expr {$::env(STRIP_WEST) + ($bank + 1) * $column_width}]]}]
  lappend regions bank_$bank [list $west $region_bottom $east $region_top] [list "u_bank_$bank\[./\]*"]
}
lappend regions response [list [expr {[$core xMax] - [to_dbu $::env(STRIP_EAST)]}] $region_bottom [$core xMax] $region_top] \
  [list {u_rsp[./]*} {u_config[./]*}]

# Label the registers by region, and the other registers as strip cells
set label [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  set found strip
  foreach {name box patterns} $regions {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set found $name
      }
    }
  }
  dict set label [$inst getName] $found
  lappend queue $inst
}

# Spread the labels over the gates, nearest register first, through signal nets of modest fanout
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set inst_label [dict get $label [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $::env(REGION_NET_FANOUT)} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      set neighbour_name [$neighbour getName]
      if {[dict exists $label $neighbour_name] || [[$neighbour getMaster] getType] ne "CORE"} {
        continue
      }
      dict set label $neighbour_name $inst_label
      lappend queue $neighbour
    }
  }
}

# Make the regions and their groups
foreach {name box patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members($name) $group
  set counts($name) 0
}
set free 0
dict for {inst_name inst_label} $label {
  if {$inst_label eq "strip"} {
    incr free
    continue
  }
  $members($inst_label) addInst [$block findInst $inst_name]
  incr counts($inst_label)
}
foreach {name box patterns} $regions {
  puts [format "region %s: x %.1f to %.1f um, y %.1f to %.1f um, %d cells" $name \
    [to_um [expr {[lindex $box 0] - [$core xMin]}]] [to_um [expr {[lindex $box 2] - [$core xMin]}]] \
    [to_um [expr {[lindex $box 1] - [$core yMin]}]] [to_um [expr {[lindex $box 3] - [$core yMin]}]] $counts($name)]
}
puts "strips: $free cells"

# Place timing- and routability-driven with the pins held where the floorplan put them
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Take the regions away again, so that the tree's and the repairs' buffers
# settle where their nets need them
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Move the logic that feeds only a kept net beside the registers that the
# saturating revision feeds from it: each bit of refill_after_saturation to
# its t_refill_q bit, add_carry midway between the fwd_word_q and t_refill_q
# registers, whose flag and refill choice it drives. The base reads these
# nets nowhere, so the placer leaves their cones by their inputs, 10 to 20 um
# from those registers and across the tag macro from them.
proc mean_location {locations} {
  set x 0
  set y 0
  foreach location $locations {
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  return [list [expr {$x / [llength $locations]}] [expr {$y / [llength $locations]}]]
}
set kept_targets [dict create]
set kept_registers [dict create]
set saturation_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_bank_(\d)[./]u_alu[./](t_refill_q|fwd_word_q)\\?\[(\d+)\\?\]} [$inst getName] -> bank register bit]
      && [[$inst getMaster] isSequential]} {
    if {$register eq "t_refill_q"} {
      dict set kept_registers "$bank $bit" [$inst getLocation]
    }
    dict lappend saturation_registers $bank [$inst getLocation]
  }
}
for {set bank 0} {$bank < 4} {incr bank} {
  if {![dict exists $saturation_registers $bank] || [llength [dict get $saturation_registers $bank]] != 96} {
    error "bank $bank: the fwd_word_q and t_refill_q registers are not the 96 expected"
  }
  dict set kept_registers "$bank carry" [mean_location [dict get $saturation_registers $bank]]
}
foreach net [$block getNets] {
  if {[regexp {^u_bank_(\d)[./]u_alu[./](add_carry|refill_after_saturation\\?\[(\d+)\\?\])$} [$net getName] -> bank kind bit]} {
    set key [expr {$kind eq "add_carry" ? "$bank carry" : "$bank $bit"}]
    if {![dict exists $kept_registers $key]} {
      error "no register beside which to place the cone of [$net getName]"
    }
    dict set kept_targets [$net getName] [list $bank [dict get $kept_registers $key]]
  }
}
if {[dict size $kept_targets] != 132} {
  error "[dict size $kept_targets] unread kept nets found, expected 132"
}
proc cell_output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
proc movable_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"
    && ![string match TIE* [$master getName]] && ![$inst isDoNotTouch]}]
}
set moved_cone_cells 0
for {set bank 0} {$bank < 4} {incr bank} {
  # Grow each bank's cone backwards from the kept nets' drivers: a cell joins
  # when every load of its outputs is in the cone
  set cone [dict create]
  dict for {name target} $kept_targets {
    lassign $target net_bank location
    if {$net_bank != $bank} {
      continue
    }
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend cone [[$iterm getInst] getName] $location
      }
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name locations} $cone {
      foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          set driver [$source getInst]
          if {![$source isOutputSignal] || [dict exists $cone [$driver getName]] || ![movable_logic $driver]} {
            continue
          }
          set inside 1
          set reached {}
          foreach output [cell_output_nets $driver] {
            if {[llength [$output getBTerms]] > 0} {
              set inside 0
            }
            foreach load [$output getITerms] {
              if {[$load isInputSignal]} {
                set load_name [[$load getInst] getName]
                if {![dict exists $cone $load_name]} {
                  set inside 0
                } else {
                  lappend reached {*}[dict get $cone $load_name]
                }
              }
            }
          }
          if {$inside} {
            dict set cone [$driver getName] $reached
            set grown 1
          }
        }
      }
    }
  }

  # Put each cell at the mean place of the registers that it reaches
  dict for {name locations} $cone {
    set x 0
    set y 0
    foreach location $locations {
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
    }
    [$block findInst $name] setLocation [expr {$x / [llength $locations]}] [expr {$y / [llength $locations]}]
    incr moved_cone_cells
  }
  puts "kept cones: [dict size $cone] cells of bank $bank moved beside the registers that the revision feeds from them"
}

# Place spare cells for the saturating revision beside the cells that its
# metal-only change joins them to, so that its new nets stay short: an OR
# beside each fwd_word_q bit, an AO22 beside each t_refill_q bit, a buffer
# amid each group of 16 result bits (the flag) and two amid each group of 16
# refill bits (the choice and its complement), and the rest on a grid beside
# the add_carry cone, midway between the result and refill registers. Their
# inputs are tied low, a tie cell for every few spares of one kind in order
# of place, and repairs leave them alone.
set db [ord::get_db]
set spare_count 0
for {set bank 0} {$bank < 4} {incr bank} {
  set results [dict create]
  set refills [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^u_bank_(\d)[./]u_alu[./](fwd_word_q|t_refill_q)\\?\[(\d+)\\?\]} [$inst getName] \
        -> inst_bank register bit] || $inst_bank != $bank || ![[$inst getMaster] isSequential]} {
      continue
    }
    if {$register eq "fwd_word_q"} {
      dict set results $bit [$inst getLocation]
    } else {
      dict set refills $bit [$inst getLocation]
    }
  }
  if {[dict size $results] != 64 || [dict size $refills] != 32} {
    error "bank $bank has [dict size $results] forwarding and [dict size $refills] refill registers, expected 64 and 32"
  }
  set grid_location [dict get $kept_registers "$bank carry"]

  # Give each spare its place by kind, in the order of the setting
  set spare_places {}
  set grid_index 0
  foreach {master_name count} $::env(SPARE_CELLS) {
    set family [lindex [split $master_name _] 0]
    set spare_targets {}
    switch -- $family {
      OR2x2 {
        foreach bit [lsort -integer [dict keys $results]] {
          lappend spare_targets [dict get $results $bit]
        }
      }
      AO22x1 {
        foreach bit [lsort -integer [dict keys $refills]] {
          lappend spare_targets [dict get $refills $bit]
        }
      }
      BUFx4 {
        for {set group 0} {$group < 4} {incr group} {
          set group_places {}
          for {set bit [expr {16 * $group}]} {$bit < 16 * ($group + 1)} {incr bit} {
            lappend group_places [dict get $results $bit]
          }
          lappend spare_targets [mean_location $group_places]
        }
        foreach copy {0 1} {
          for {set group 0} {$group < 2} {incr group} {
            set group_places {}
            for {set bit [expr {16 * $group}]} {$bit < 16 * ($group + 1)} {incr bit} {
              lappend group_places [dict get $refills $bit]
            }
            lappend spare_targets [mean_location $group_places]
          }
        }
      }
    }
    set spare_located {}
    for {set copy 0} {$copy < $count} {incr copy} {
      if {$copy < [llength $spare_targets]} {
        lappend spare_located [lindex $spare_targets $copy]
      } else {
        set column [expr {$grid_index % $::env(SPARE_COLUMNS)}]
        set row [expr {$grid_index / $::env(SPARE_COLUMNS)}]
        incr grid_index
        lappend spare_located [list [expr {[lindex $grid_location 0] + [to_dbu [expr {($column - $::env(SPARE_COLUMNS) / 2.0) \
          * $::env(SPARE_PITCH_X)}]]}] [expr {[lindex $grid_location 1] + [to_dbu [expr {($row - 2) * $::env(SPARE_PITCH_Y)}]]}]]
      }
    }
    foreach location [lsort -index 1 -integer [lsort -index 0 -integer $spare_located]] {
      lappend spare_places $master_name $location
    }
  }

  # Create the spares and their ties
  set index 0
  set tie_net ""
  set tie_nets {}
  set last_master ""
  foreach {master_name location} $spare_places {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no spare cell master $master_name"
    }
    lassign $location x y
    if {$index % $::env(SPARE_TIE_FANOUT) == 0 || $master_name ne $last_master} {
      set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE)] eco_spare_${bank}_tie_$index]
      set tie_net [odb::dbNet_create $block eco_spare_${bank}_low_$index]
      [$tie findITerm L] connect $tie_net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      lappend tie_nets $tie_net
    }
    set last_master $master_name
    set spare [odb::dbInst_create $block $master eco_spare_${bank}_$index]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    $spare setDoNotTouch 1
    incr index
    incr spare_count
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts [format "spares: %d cells of bank %d beside their registers and on a grid at (%.1f, %.1f um)" \
    $index $bank [to_um [lindex $grid_location 0]] [to_um [lindex $grid_location 1]]]
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_1_gplace
