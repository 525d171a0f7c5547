# Reset retiming registers: place and slack
#
# Reads a routed stage with its extracted wires at both corners and writes
# where the two reset retiming registers stand, and the worst setup slack
# (slow corner) and hold slack (fast corner) of the paths from the rst_n pin
# and from each retiming register. It is a report for the plan's reset
# section, not a check, but it stops when it cannot measure.

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(LAYOUT_STAGE)
set spef $layout_dir/$stage.spef
foreach needed [list $layout_dir/$stage.odb $spef] {
  if {![file exists $needed]} {
    error "reset paths: $needed is missing; the report needs a routed stage with its extraction"
  }
}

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
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $spef

set block [ord::get_db_block]
set core [$block getCoreArea]
set lines [list "Reset retiming registers in $stage of $layout_dir (extracted wires, func constraints)"]

set registers {}
for {set stage_index 0} {$stage_index < 2} {incr stage_index} {
  set matches {}
  foreach inst [$block getInsts] {
    # The database keeps the netlist's escapes in the name
    if {[string first "reset_sync_q\[$stage_index\]" [string map {\\ ""} [$inst getName]]] >= 0} {
      lappend matches [$inst getName]
    }
  }
  if {[llength $matches] != 1} {
    error "reset paths: [llength $matches] instances match reset_sync_q\[$stage_index\], expected one"
  }
  set name [lindex $matches 0]
  lappend registers $name
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [to_um [$box xMin]]
  set y [to_um [$box yMin]]
  lappend lines [format "%s: %s at die (%.1f, %.1f) um, core (%.1f, %.1f) um" \
    $name [[$inst getMaster] getName] $x $y [expr {$x - [to_um [$core xMin]]}] \
    [expr {$y - [to_um [$core yMin]]}]]
}

# Worst slack (in the libraries' unit, ps) of the paths from one start point,
# or stop if none is timed
proc worst_from {from delay corner} {
  set paths [find_timing_paths -from $from -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "reset paths: no timed $delay path from [get_full_name $from] at the $corner corner"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  return [list $slack $end]
}

set starts [list [get_ports rst_n]]
foreach name $registers {
  lappend starts [get_cells $name]
}
foreach from $starts label [list "rst_n pin" "[lindex $registers 0]" "[lindex $registers 1]"] {
  lassign [worst_from $from max slow] setup setup_end
  lassign [worst_from $from min fast] hold hold_end
  lappend lines [format "from %s: setup %.1f ps (slow) to %s; hold %.1f ps (fast) to %s" \
    $label $setup $setup_end $hold $hold_end]
}

file mkdir $layout_dir/reports
set channel [open $layout_dir/reports/reset_paths.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
