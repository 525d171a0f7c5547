# Hand-off views

source [file join [file dirname [info script]] setup.tcl]

# Each corner's timing view is written in a session of its own. With both
# corners loaded, the fast view would take the slow clock-to-output and hide
# hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set suffix [dict get {slow SS fast FF} $corner]
set handoff $layout_dir/handoff
file mkdir $handoff

# Read this corner's libraries and the final database
foreach vt $::env(LAYOUT_VT) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${suffix}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $::env(LAYOUT_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $layout_dir/final.odb

# Extract the wires once, in the slow session, and read them back in both
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/menton_fsc.spef
}
read_spef $handoff/menton_fsc.spef

# Clock the view in the functional mode. The ports get no driving cell and
# no load, so that the view's arcs leave the integrator's own drive and load
# to the top, and no derate or uncertainty, which the top applies itself.
create_clock -name clk -period $::env(HANDOFF_PERIOD) [get_ports clk]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
set_propagated_clock [all_clocks]
write_timing_model -library_name menton_fsc_$corner $handoff/menton_fsc_$corner.lib
puts "wrote $handoff/menton_fsc_$corner.lib"

# Write the abstract, the netlist and the constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/menton_fsc.lef
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
      odb::dbInst_destroy $inst
    }
  }
  write_verilog $handoff/menton_fsc.v
  foreach mode {func shift} {
    file copy -force constraints/$mode.sdc $handoff/menton_fsc.$mode.sdc
  }
  file copy -force $layout_dir/final.gds $handoff/menton_fsc.gds
  puts "wrote the abstract, netlist, constraints and GDS in $handoff"
}
