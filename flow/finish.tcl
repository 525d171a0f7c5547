# Fill and final views

source [file join [file dirname [info script]] setup.tcl]
load_stage 7_droute

# Fill every gap in the rows. Decaps are left out, because after routing
# they can break the spacing to wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the final database and DEF
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# Write the netlist without taps and fill; they have no function, and the database and DEF keep them
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $layout_dir/final.v
puts "saved $layout_dir/final.odb, final.def and final.v"
