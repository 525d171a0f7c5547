# Layout setup

set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir

# Read the libraries
proc read_libraries {} {
  global platform
  foreach vt $::env(LAYOUT_VT) {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro $::env(LAYOUT_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Read the physical views
proc read_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(LAYOUT_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(LAYOUT_MACROS) {
    read_lef $platform/lef/$macro.lef
  }
}

# Read the constraints, which carry the derates, and set the wire values
proc read_constraints {} {
  global platform
  set ::clock_tree_built 0
  read_sdc $::env(LAYOUT_SDC)
  source $platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Load a saved stage
proc load_stage {name} {
  global layout_dir
  read_libraries
  read_db $layout_dir/$name.odb
}

# Save a stage as database, DEF and netlist without the taps
proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
  write_verilog -remove_cells [get_lib_cells */TAPCELL*] $layout_dir/$name.v
  puts "saved $layout_dir/$name.odb"
}

# Convert microns to database units and back
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Move the cones that the saturating revision lengthens to SLVT: the
# forwarding loop's fan-in and the paths from the execute stage into the meter
# refill registers through the forwarded stamp. Both close in one cycle at the
# fixed hit latency and keep the revision's reserve, while elsewhere SLVT
# stays at what synthesis chose. Of the stamp paths' cells, which are many
# and mostly shared with the lookup side, only those with less than
# STAMP_SLVT_BELOW of slack move. Repairs resize cells to the other flavours,
# so each stage calls this after its setup repair. The footprints match, so
# nothing moves.
proc saturation_cones_to_slvt {} {
  set loop_pins [get_pins -hierarchical $::env(LOOP_SLVT_PINS)]
  set cells [get_fanin -to $loop_pins -flat -only_cells -trace_arcs timing]
  lappend cells {*}[get_fanin -to [concat [kept_driver_pins add_carry] [kept_driver_pins refill_after_saturation]] \
    -flat -only_cells -trace_arcs timing]
  set stamp_pins [get_pins -hierarchical $::env(STAMP_SLVT_PINS)]
  set stamp_starts {}
  foreach cell [get_cells -hierarchical $::env(STAMP_SLVT_STARTS)] {
    if {![string match *t_refill_q* [get_full_name $cell]]} {
      lappend stamp_starts $cell
    }
  }
  set stamp_fanout [get_fanout -from [get_pins -of_objects $stamp_starts -filter "direction == output"] \
    -flat -only_cells -trace_arcs timing]
  set in_fanout [dict create]
  foreach cell $stamp_fanout {
    dict set in_fanout [get_full_name $cell] 1
  }
  set stamp_cells 0
  foreach cell [get_fanin -to $stamp_pins -flat -only_cells -trace_arcs timing] {
    if {![dict exists $in_fanout [get_full_name $cell]]} {
      continue
    }
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set slack [get_property $output slack_max]
    if {$slack ne "INF" && $slack < $::env(STAMP_SLVT_BELOW)} {
      lappend cells $cell
      incr stamp_cells
    }
  }
  set swapped 0
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      continue
    }
    set faster [get_lib_cells -quiet */${stem}SL]
    if {$faster ne ""} {
      replace_cell $cell [lindex $faster 0]
      incr swapped
    }
  }
  puts "saturation cones: [llength $loop_pins] forwarding and [llength $stamp_pins] refill endpoints, $stamp_cells cells on the stamp paths below $::env(STAMP_SLVT_BELOW) ps, $swapped cells moved to SLVT"
}

# Output pins that drive one kind of the nets that the base keeps for the
# saturating revision and reads nowhere
proc kept_driver_pins {kind} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp "^u_bank_\\d\[./\]u_alu\[./\]${kind}(\\\\?\\\[\\d+\\\\?\\\])?\$" [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
          lappend pins [get_pins $inst/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  set expected [dict get {add_carry 4 refill_after_saturation 128} $kind]
  if {[llength $pins] != $expected} {
    error "[llength $pins] drivers of the kept nets $kind, expected $expected"
  }
  return $pins
}

# Time the kept nets that the base reads nowhere as the revision will read
# them, since nothing else sizes their cones: the carry out leaves time for
# the flag, its buffers and the result OR, and each refill bit for the AO22
# ahead of t_refill_q. These budgets are the layout's own; the sign-off
# constraints hold nothing at these nets.
proc revision_budgets {} {
  set_max_delay -ignore_clock_latency $::env(KEPT_CARRY_BUDGET) -to [kept_driver_pins add_carry]
  set_max_delay -ignore_clock_latency $::env(KEPT_REFILL_BUDGET) -to [kept_driver_pins refill_after_saturation]
}

# Worst setup slack of the paths from a bank's execute stage into its meter
# refill registers. They run through the stamp that the execute stage forwards
# to the tag stage, which the saturating revision lengthens, and t_refill_q
# is among their starts, since a meter's new stamp adds it. The start points
# also take in the forwarding register's direct path into the refill, so the
# figure can only read lower than that of the stamp alone.
proc stamp_path_slack {bank} {
  set starts [get_cells -quiet -hierarchical [list "u_bank_${bank}*u_alu*t_*" "u_bank_${bank}*u_alu*fwd_word_q*"]]
  set starts [lmap cell $starts {get_full_name $cell}]
  set ends [get_pins -quiet -hierarchical "u_bank_${bank}*u_alu*t_refill_q*/D"]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    return ""
  }
  set path [find_timing_paths -from [get_cells $starts] -to $ends -path_delay max]
  if {[llength $path] == 0} {
    return ""
  }
  return [get_property [lindex $path 0] slack]
}
