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

# Move the forwarding loop's cone to SLVT. The loop closes in one cycle at
# the fixed hit latency and keeps the saturating revision's reserve, while
# elsewhere SLVT stays at what synthesis chose. Repairs resize cells to the
# other flavours, so each stage calls this after its setup repair. The
# footprints match, so nothing moves.
proc forward_loop_to_slvt {} {
  set swapped 0
  set loop_pins [get_pins -hierarchical $::env(LOOP_SLVT_PINS)]
  foreach cell [get_fanin -to $loop_pins -flat -only_cells -trace_arcs timing] {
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
  puts "forwarding loop: [llength $loop_pins] endpoints, $swapped cells moved to SLVT"
}
