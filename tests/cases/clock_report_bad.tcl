# Clock report on registers cut from the tree

source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_stage $::env(LAYOUT_STAGE)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Take every register's clock pin off its net
puts "cutting the clock pins of every register from the tree"
set cut 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    incr cut
  }
}
if {$cut == 0} {
  error "no registers to cut from the tree"
}
estimate_parasitics -placement

set status [catch {source [file join [file dirname [info script]] .. .. scripts clock_report.tcl]} message]
puts "clock report ended: $message"
if {!$status || ![string match "*no clock sinks*" $message]} {
  error "clock report passed with $cut registers cut from the tree"
}
puts "clock report failed without clock sinks, as it must"
