# The one-cycle loops' paths by bank
#
# Reads a routed stage with its extracted wires at the slow corner and writes,
# for each bank and each loop, the worst setup slack of any path that ends at
# the loop's registers (the figure of the stage summaries) with its start
# point, and the worst slack of the paths that both start and end at them.
# It is a report for the loop-closure record, not a check, but it stops when
# it cannot measure.

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(LAYOUT_STAGE)
set spef $layout_dir/$stage.spef
foreach needed [list $layout_dir/$stage.odb $spef] {
  if {![file exists $needed]} {
    error "loop paths: $needed is missing; the report needs a routed stage with its extraction"
  }
}

define_corners slow
foreach vt $::env(LAYOUT_VT) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2\[12\]*.lib*]] {
    read_liberty -corner slow $lib
  }
}
foreach macro $::env(LAYOUT_MACROS) {
  read_liberty -corner slow $platform/lib/NLDM/$macro.lib
}
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $spef

# Worst path of a set, as its slack and its start and end points
proc worst_path {loop bank args} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "loop paths: no timed path of the $loop loop in bank $bank"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set lines [list "One-cycle loops in $stage of $layout_dir (slow corner, extracted wires, func constraints)" \
  "loop, bank: worst path into the loop's registers (ps, start); worst path from and to them (ps, start -> end)"]
foreach {loop unit registers} {forward u_alu {fwd_word_q} pending-miss u_pmt {entry_line_q entry_valid_q}} {
  for {set bank 0} {$bank < 4} {incr bank} {
    set ends {}
    set starts {}
    foreach register $registers {
      set ends [concat $ends [get_pins -quiet -hierarchical "u_bank_${bank}.${unit}.${register}*/D"]]
      set starts [concat $starts [get_pins -quiet -hierarchical "u_bank_${bank}.${unit}.${register}*/CLK"]]
    }
    if {[llength $ends] == 0 || [llength $ends] != [llength $starts]} {
      error "loop paths: $loop loop, bank $bank: [llength $ends] data and [llength $starts] clock pins"
    }
    lassign [worst_path $loop $bank -to $ends] into into_start
    lassign [worst_path $loop $bank -from $starts -to $ends] own own_start own_end
    lappend lines [format "%s, bank %d (%d registers): %.1f from %s; %.1f from %s -> %s" $loop $bank \
      [llength $ends] $into $into_start $own $own_start $own_end]
  }
}

file mkdir $layout_dir/reports
set channel [open $layout_dir/reports/loop_paths.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
