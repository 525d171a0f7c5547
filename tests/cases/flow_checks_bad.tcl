# Constraint, macro and supply checks on a broken layout

source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_stage $::env(LAYOUT_STAGE)
set block [ord::get_db_block]

# Break the constraints: the design's file with bad lines after it
puts "breaking the constraints"
set sdc [file join $layout_dir bad_constraints.sdc]
set out [open $sdc w]
set in [open $::env(LAYOUT_SDC)]
puts $out [read $in]
close $in
set in [open [file join [file dirname [info script]] bad_constraints.sdc]]
puts $out [read $in]
close $in
close $out
set ::env(LAYOUT_SDC) $sdc

# Break the macros: one unfixed and half a site off the grid
puts "breaking a macro"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] + 27}] [lindex $location 1]
    break
  }
}

# Break the placement and a supply: one cell off its row, with its VDD pin unconnected
puts "breaking a cell and its supply"
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    set location [$inst getLocation]
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + 100}]
    [$inst findITerm VDD] disconnect
    break
  }
}

set status [catch {source [file join [file dirname [info script]] .. .. flow checks.tcl]} message]
puts "checks ended: $message"
set expected {
  "constraints match the design"
  "every endpoint constrained"
  "macros legal"
  "placement legal"
  "supplies connected"
}
set missed {}
foreach name $expected {
  if {[lsearch -exact $failures $name] < 0} {
    lappend missed $name
  }
}
if {!$status || [llength $missed] > 0} {
  error "checks passed a broken layout: [join $missed {, }]"
}
puts "checks failed on every broken part, as they must"
