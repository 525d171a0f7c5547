# Floorplan check on a broken layout

source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_stage $::env(LAYOUT_STAGE)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_macro {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}
proc move_by {inst dx dy} {
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + [to_dbu $dx]}] [expr {[lindex $location 1] + [to_dbu $dy]}]
}

# Break the settings: a layer above M7 for signals
puts "breaking the settings"
set ::env(SIGNAL_LAYERS) M2-M8

# Break the utilization: a netlist with a tenth of the cells
puts "breaking the utilization"
set ::env(LAYOUT_NETLIST) [file join [file dirname [info script]] floorplan_small_netlist.v]

# Break the outline: a die 10 um wider than the frozen one
puts "breaking the outline"
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [to_dbu 10]}] [$die yMax]]

# Break the macros: bank 1 SRAM 0 unmirrored, and the bank 3 tag SRAM out of its band
puts "breaking the macros"
set sram [find_macro {u_bank_1\W+u_data\W+u_sram_0\W}]
$sram setPlacementStatus PLACED
set before [$sram getBBox]
set left [$before xMin]
set bottom [$before yMin]
$sram setOrient R0
move_by $sram [to_um [expr {$left - [[$sram getBBox] xMin]}]] [to_um [expr {$bottom - [[$sram getBBox] yMin]}]]
$sram setPlacementStatus LOCKED
set tag [find_macro {u_bank_3\W+u_tag\W}]
$tag setPlacementStatus PLACED
move_by $tag 0 40
$tag setPlacementStatus LOCKED

# Break the keep-outs: a cell against the edge of bank 2 SRAM 1
puts "breaking the keep-outs"
set sram [find_macro {u_bank_2\W+u_data\W+u_sram_1\W}]
set box [$sram getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L" || [[$inst getMaster] isBlock]} {
    continue
  }
  $inst setLocation [expr {[$box xMax] + 10}] [$box yMin]
  break
}

# Break the pins: response 0 valid on the west edge, command 3 valid north of command 0
puts "breaking the pins"
set die [$block getDieArea]
foreach {name x y} [list rsp0_valid [$die xMin] [expr {[$die yMax] / 2}] cmd3_valid [$die xMin] [expr {[$die yMax] - 2000}]] {
  set bterm [$block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x $y [expr {$x + 100}] [expr {$y + 24}]
  $pin setPlacementStatus FIRM
}

# Break the layers: signals allowed on M8, and a VDD pin shape on M5
puts "breaking the layers"
$block setMaxRoutingLayer 8
set vdd [$block findBTerm VDD]
odb::dbBox_create [lindex [$vdd getBPins] 0] [[$db getTech] findLayer M5] 0 0 1000 1000

# Break the chains and scan enable: one flip-flop's scan input and another's scan enable unconnected
puts "breaking a chain and scan enable"
set broken {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend broken $inst
  }
  if {[llength $broken] == 2} {
    break
  }
}
[[lindex $broken 0] findITerm SI] disconnect
[[lindex $broken 1] findITerm SE] disconnect

set status [catch {source [file join [file dirname [info script]] .. .. scripts check_floorplan.tcl]} message]
puts "check ended: $message"
set expected {
  "settings follow the plan"
  "starting utilization"
  "frozen outline"
  "macro positions and orientations"
  "macro keep-outs"
  "pin sides, order and layers"
  "supply pins on M9"
  "full scan"
}
set missed {}
foreach name $expected {
  if {[lsearch -glob $failures "*$name*"] < 0} {
    lappend missed $name
  }
}
if {!$status || [llength $missed] > 0} {
  error "floorplan check passed a broken layout: [join $missed {, }]"
}
puts "floorplan check failed on every broken part, as it must"
