# Placement reports

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(LAYOUT_STAGE)
load_stage $stage
read_constraints
estimate_parasitics -placement

set reports $layout_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set summary [open $reports/$stage.summary.txt w]
proc note {line} {
  global summary
  puts $line
  puts $summary $line
}

# Report die, core and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
note [format "die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" \
  [to_um [$die dx]] [to_um [$die dy]] [to_um [$core dx]] [to_um [$core dy]] $core_area]
note [format "cells %d, %.0f um2; taps %.0f um2; macros %.0f um2" $cells $cell_area $tap_area $macro_area]
note [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Report setup timing at the slow corner with ideal clocks and placement parasitics
note [format "setup WNS %.1f ps, TNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
report_checks -path_delay max -group_path_count 20 -format end > $reports/$stage.endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout net} > $reports/$stage.paths.rpt
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set report [string trim [sta::redirect_string_end]]
set file [open $reports/$stage.electrical.rpt w]
puts $file $report
close $file
if {$report eq ""} {
  note "no slew, capacitance or fanout violations"
} else {
  note "slew, capacitance or fanout violations: see $stage.electrical.rpt"
}

# Report the placement density in bins of 10 um, leaving out macros and their keep-outs
set bin [to_dbu 10.0]
set halo [to_dbu $::env(MACRO_HALO)]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set used [dict create]
set blocked [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set lx [expr {[$core xMin] + $column * $bin}]
        set ly [expr {[$core yMin] + $row * $bin}]
        set dx [expr {min($lx + $bin, [$box xMax] + $halo) - max($lx, [$box xMin] - $halo)}]
        set dy [expr {min($ly + $bin, [$box yMax] + $halo) - max($ly, [$box yMin] - $halo)}]
        if {$dx > 0 && $dy > 0} {
          dict incr blocked $column,$row [expr {$dx * $dy}]
        }
      }
    }
    continue
  }
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  dict incr used $column,$row [expr {[$box dx] * [$box dy]}]
}
set densities {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set free [expr {$bin * $bin - ([dict exists $blocked $column,$row] ? [dict get $blocked $column,$row] : 0)}]
    if {$free < 0.25 * $bin * $bin} {
      continue
    }
    set area [expr {[dict exists $used $column,$row] ? [dict get $used $column,$row] : 0}]
    lappend densities [list [expr {double($area) / $free}] [expr {$column * 10}] [expr {$row * 10}]]
  }
}
set densities [lsort -real -decreasing -index 0 $densities]
set crowded 0
foreach entry $densities {
  if {[lindex $entry 0] > 0.85} {
    incr crowded
  }
}
note [format "density in 10 um bins: highest %.0f%%, %d of %d bins over 85%%" \
  [expr {100 * [lindex $densities 0 0]}] $crowded [llength $densities]]
foreach entry [lrange $densities 0 4] {
  lassign $entry density x y
  note [format "  %.0f%% at %d to %d um east, %d to %d um north of the core corner" \
    [expr {100 * $density}] $x [expr {$x + 10}] $y [expr {$y + 10}]]
}

# Report how many of each bank's registers lie in its own column
set column_width [expr {([to_um [$core dx]] - $::env(STRIP_WEST) - $::env(STRIP_EAST)) / 4.0}]
set inside {0 0 0 0}
set total {0 0 0 0}
foreach inst [$block getInsts] {
  if {![regexp {^u_bank_(\d)\W} [$inst getName] -> bank] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[to_um [expr {([$box xMin] + [$box xMax]) / 2}]] - [to_um [$core xMin]] - $::env(STRIP_WEST)}]
  lset total $bank [expr {[lindex $total $bank] + 1}]
  if {int(floor($x / $column_width)) == $bank} {
    lset inside $bank [expr {[lindex $inside $bank] + 1}]
  }
}
set shares {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend shares [format "%.0f%%" [expr {100.0 * [lindex $inside $bank] / max(1, [lindex $total $bank])}]]
}
note "bank registers in their own column, banks 0 to 3: [join $shares {, }]"

# Estimate power with the default activity, and the SRAMs at their planned power
report_power > $reports/$stage.power.rpt
set macro_power [dict create fakeregfile_128x64 0.002 fakeregfile_32x46 0.001]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $macro_power $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $name]
  }
}

# Estimate the static drop with sources along the M9 straps; the platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  sta::redirect_string_begin
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/$stage.$net.voltage.csv
  set report [sta::redirect_string_end]
  puts $report
  foreach line [split $report "\n"] {
    if {[regexp -nocase {(worst|average|percentage).*drop.*} $line]} {
      note "$net [string trim $line]"
    }
  }
}

# Estimate congestion by a global route
sta::redirect_string_begin
global_route -allow_congestion -verbose
set report [sta::redirect_string_end]
puts $report
set overflow ""
foreach line [split $report "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+(\S+)\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> usage overflow]} {
    note "global route: $usage of the tracks on M2 to M7 in use, overflow $overflow"
  } elseif {[regexp {Tightest area.*} $line match]} {
    note "global route: $match"
  }
}
if {$overflow eq ""} {
  error "no congestion report from the global route"
}
close $summary
