# Metal-only ECO: database and reports

source [file join [file dirname [info script]] setup.tcl]
set started [clock seconds]

# Read both corners' libraries and the spliced DEF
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
read_views
read_def $layout_dir/final.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
set reports $layout_dir/reports
file mkdir $reports
set summary_lines {}
proc note {line} {
  global summary_lines
  puts $line
  lappend summary_lines $line
}

# Carry the route session's and the splice's counts into the summary
foreach report {eco_metal.route.txt eco_metal.splice.rpt} {
  set channel [open $reports/$report]
  foreach line [split [string trimright [read $channel]] "\n"] {
    note $line
  }
  close $channel
}
set channel [open $layout_dir/edits.rpt]
foreach line [split [string trimright [read $channel]] "\n"] {
  if {[string match "bank * spares used*" $line] || [string match "spare cells used*" $line]
      || [string match "new cells*" $line] || [string match "tie cells*" $line]} {
    note $line
  }
}
close $channel

# Check the routed database as sign-off reads it
check_placement -verbose
write_db $layout_dir/final.odb

# Time the extracted wires at both corners; the timer takes them through SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
foreach corner {slow fast} {
  note [format "final, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Report both loops, the refill registers and the stamp paths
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
report_checks -path_delay max -to [get_pins -hierarchical u_bank_*u_alu*t_refill_q*/D] -group_path_count 4 \
  -fields {slew cap fanout} > $reports/eco.refill.rpt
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
note [format "report run time: %d s" [expr {[clock seconds] - $started}]]
set channel [open $reports/eco.summary.txt w]
puts $channel [join $summary_lines "\n"]
close $channel
puts "saved $layout_dir/final.odb, final.spef and final.v"
