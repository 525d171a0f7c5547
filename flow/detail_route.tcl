# Detailed route

source [file join [file dirname [info script]] setup.tcl]
set started [clock seconds]

# Read both corners' libraries, then the globally routed design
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
read_db $layout_dir/6_groute.odb
read_guides $layout_dir/6_groute.guide
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
revision_budgets
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set reports $layout_dir/reports
file mkdir $reports
set summary_lines {}
proc note {line} {
  global summary_lines
  puts $line
  lappend summary_lines $line
}

# Route on M2 to M7
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/7_droute.drc.rpt -verbose 1
note "router violations: [detailed_route_num_drvs]"
note "antenna violations: [check_antennas -report_file $reports/7_droute.antenna.rpt]"

# Save before extraction, which drops the router's patches
save_stage 7_1_route

# Time the extracted wires at both corners; the timer takes them through SPEF
proc time_extracted {name} {
  global platform layout_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout_dir/$name.spef
  read_spef $layout_dir/$name.spef
}
time_extracted 7_1_route
note [format "routed: setup WNS %.1f ps (slow); hold WNS %.1f ps (slow), %.1f ps (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# Even out the clock leaves on the extracted wires, ahead of the hold repair
source [file join [file dirname [info script]] clock_trim.tcl]
foreach line [trim_clock_leaves $reports/7_droute.clock_trim.rpt] {
  note $line
}

# Repair slew and load on the extracted wires, the scan enable tree among
# them. Both modes hold scan_en constant, so repairs pass its tree by while
# the sign-off still holds its nets to the limits; reading the constraints
# again restores the case.
set block [ord::get_db_block]
global_route -start_incremental
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design
read_sdc $::env(LAYOUT_SDC)
revision_budgets
set_propagated_clock [all_clocks]

# Repair hold on the extracted wires, then route the new buffers
saturation_cones_to_slvt
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_DROUTE)
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/7_droute.drc.rpt -verbose 1
note "router violations after the hold repair: [detailed_route_num_drvs]"
note "hold buffers: [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold*]]"

# Take away the keep-outs over the SRAM pin columns, which were for the router alone
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $::env(SRAM_PIN_KEEPOUT_LAYER)} {
    odb::dbObstruction_destroy $obstruction
  }
}
save_stage 7_droute

# Report timing at both corners, the loops and the tree
time_extracted 7_droute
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
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/7_droute.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/7_droute.hold.rpt
set ::env(LAYOUT_STAGE) 7_droute
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

# Report slew, load and fanout with scan_en free, as the sign-off counts them
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_droute.electrical.rpt
note [format "run time: %d s" [expr {[clock seconds] - $started}]]
set file [open $reports/7_droute.summary.txt w]
puts $file [join $summary_lines "\n"]
close $file
