# Scan enable arrival
#
# Reads a routed stage with its extracted wires at the slow corner under the
# shift constraints, frees scan_en and lets it change at the clock edge at the
# clk pin, and writes how many pins its tree reaches and when the change
# arrives at the first and the last of them. A report for the integration
# notes, not a check, but it stops when it cannot measure.

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(LAYOUT_STAGE)
set spef $layout_dir/$stage.spef
foreach needed [list $layout_dir/$stage.odb $spef] {
  if {![file exists $needed]} {
    error "scan enable arrival: $needed is missing; the report needs a routed stage with its extraction"
  }
}

# Load the slow corner alone
foreach vt $::env(LAYOUT_VT) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $::env(LAYOUT_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $spef

# Free scan_en and start its change at the edge at the clk pin
set port [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $port
set_input_delay 0 -clock clk $port

# Time every pin that the tree reaches
set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "scan enable arrival: no timed path from $::env(SCAN_ENABLE)"
}
set latest -1e9
set earliest 1e9
foreach path $paths {
  set arrival [get_property $path arrival]
  set end [get_full_name [get_property $path endpoint]]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $end
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $end
  }
}

set lines [list "Scan enable arrival in $stage of $layout_dir (extracted wires, shift constraints, slow corner)"]
lappend lines [format "pins reached: %d" [llength $paths]]
lappend lines [format "first: %.1f ps at %s" $earliest $earliest_pin]
lappend lines [format "last: %.1f ps at %s" $latest $latest_pin]
file mkdir $layout_dir/reports
set channel [open $layout_dir/reports/scan_enable_arrival.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
