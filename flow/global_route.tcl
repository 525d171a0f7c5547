# Global route

source [file join [file dirname [info script]] setup.tcl]
set started [clock seconds]

# Read both corners' libraries, then the design with its tree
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
read_db $layout_dir/5_2_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
revision_budgets
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $layout_dir/reports
file mkdir $reports
set summary_lines {}
proc note {line} {
  global summary_lines
  puts $line
  lappend summary_lines $line
}

# Return the overflow of a global route from its report, which must have one
proc route_overflow {report} {
  foreach line [split $report "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+(\S+)\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> usage overflow]} {
      note "global route: $usage of the tracks on $::env(SIGNAL_LAYERS) in use, overflow $overflow"
    } elseif {[regexp {Tightest area.*} $line match]} {
      note "global route: $match"
    }
  }
  if {![info exists overflow]} {
    error "no congestion report from the global route"
  }
  return $overflow
}

# Keep M5 off the SRAMs' pin columns until the detailed route is done. The
# pins sit on M4 every 0.144 um; where an M5 track runs over a column, the
# router stacks a via on pin after pin along that one track and leaves
# thousands of spacing violations. Kept to M4, the pins are reached from the
# side, as on the SRAMs whose columns fall between M5 tracks.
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

# Route on M2 to M7, clock trees on M4 to M7
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
sta::redirect_string_begin
global_route -allow_congestion -verbose -congestion_report_file $reports/6_groute.congestion.rpt
set report [sta::redirect_string_end]
puts $report
set first_overflow [route_overflow $report]
estimate_parasitics -global_routing
note [format "first route: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Check antennas; the kit's LEF has no antenna rules, so a count above zero means another LEF was read
set antennas [check_antennas -report_file $reports/6_groute.antenna.rpt]
note "antenna violations: $antennas"

# Repair on the global routes and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup
saturation_cones_to_slvt
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_GROUTE)
note "hold buffers: [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold*]]"
detailed_placement
check_placement -verbose
sta::redirect_string_begin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/6_groute.congestion.rpt
set report [sta::redirect_string_end]
puts $report
set overflow [route_overflow $report]
estimate_parasitics -global_routing

# Report timing at both corners, the loops and the tree
foreach corner {slow fast} {
  note [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
foreach {loop unit registers} {forward u_alu {fwd_word_q} pending-miss u_pmt {entry_line_q entry_valid_q}} {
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
    error "no endpoints of the $loop loop"
  }
  note [format "%s loop: worst setup slack %.1f ps" $loop $worst]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/6_groute.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/6_groute.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute.electrical.rpt
set ::env(LAYOUT_STAGE) 6_groute
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
note [format "run time: %d s" [expr {[clock seconds] - $started}]]

# Judge the route; only a clean one goes on to detailed routing
set setup [worst_slack -max -corner slow]
set faults {}
if {$overflow > 0} {
  lappend faults "overflow $overflow"
}
if {$setup < $::env(ROUTE_WNS_LIMIT)} {
  lappend faults [format "setup WNS %.1f ps below %s ps" $setup $::env(ROUTE_WNS_LIMIT)]
}
set file [open $reports/6_groute.summary.txt w]
puts $file [join $summary_lines "\n"]
close $file
if {[llength $faults] > 0} {
  save_stage 6_groute_rejected
  error "global route rejected: [join $faults {, }]"
}
write_guides $layout_dir/6_groute.guide
save_stage 6_groute
