# Metal-only ECO: routing session

source [file join [file dirname [info script]] setup.tcl]
set started [clock seconds]
set base_def $::env(ECO_BASE_DEF)

# Read the base's DEF, whose other lines the revision's DEF keeps
read_libraries
read_views
read_def $base_def
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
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
note "base: [llength [$block getInsts]] cells and [llength [$block getNets]] nets in $base_def"

# Find a cell or net by its netlist name, whose brackets the database may escape
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] named $name in the database"
}

# Apply the edit list
# Only connections change. Each used spare leaves its tie net, and every net
# whose pins change is routed again whole.
set touched_nets [dict create]
set spare_cells [dict create]
set new_nets {}
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] 1
  }
}
proc attach {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [find_object Net $net_name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

set edits [open $::env(ECO_EDITS)]
set lines [split [read $edits] "\n"]
close $edits
foreach line $lines {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    spare {
      lassign $words - name spare_name master_name
      set inst [find_object Inst $spare_name]
      if {[[$inst getMaster] getName] ne $master_name} {
        error "spare $spare_name is [[$inst getMaster] getName], not $master_name"
      }
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
          touch [$iterm getNet]
          $iterm disconnect
        }
      }
      dict set spare_cells $name $inst
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
      lappend new_nets [lindex $words 1]
    }
    connect - reconnect {
      lassign $words - inst_name pin net_name
      if {[dict exists $spare_cells $inst_name]} {
        set inst [dict get $spare_cells $inst_name]
      } else {
        set inst [find_object Inst $inst_name]
      }
      attach $inst $pin $net_name
    }
    disconnect {
      lassign $words - inst_name pin
      set iterm [[find_object Inst $inst_name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
    }
    default {
      error "a metal-only change has no edit '[lindex $words 0]': $line"
    }
  }
}
note "edits: [dict size $spare_cells] spares connected, [llength $new_nets] new nets,\
  [dict size $touched_nets] nets whose pins changed"

# Take away the changed nets' wires
set changed_nets {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed_nets $name
}

# Hold the clock nets' wiring as fixed shapes, or every unchanged net's
# The router moves any wire in its way, clock trunks too, whatever its wire
# type or do-not-touch, so each held net is made special with its segments
# and vias as special wires for this session alone. The final DEF takes its
# wiring from the base. Holding every net left the route far from closing
# (run E04a), so by default the router may move other nets' wires where it
# needs their tracks.
set held_nets 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  if {$::env(ECO_METAL_HOLD) eq "clock" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
note "held: $held_nets nets with $held_shapes shapes"

# Keep M5 off the SRAMs' pin columns, as the flow's routes did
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

# Route the changed nets around the held wiring
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -allow_congestion -congestion_report_file $reports/eco_metal.congestion.rpt
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco_metal.drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
note "route, call 1: [llength $changed_nets] nets, router violations: $violations"

# Free the nets that the violations name and route them again
# The router stops once a call no longer lowers the count. Each further call
# takes the wires of every net that a violation names, held nets included,
# and routes them from a new global route; a freed net counts as changed.
proc violation_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  if {[dict size $names] == 0} {
    error "the router reports violations, but $report names no net"
  }
  return [dict keys $names]
}
set freed_nets 0
for {set call 2} {$violations > 0 && $call <= $::env(ECO_METAL_ROUTE_CALLS)} {incr call} {
  set cleared 0
  set freed 0
  foreach name [violation_nets $reports/eco_metal.drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "the router's report names a net $name that the database does not have"
    }
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$net isSpecial]} {
      foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
      }
      $net clearSpecial
      lappend changed_nets [$net getName]
      incr freed
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  incr freed_nets $freed
  global_route -allow_congestion -congestion_report_file $reports/eco_metal.congestion.rpt
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco_metal.drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  note "route, call $call: $cleared changed nets routed anew, $freed held nets freed, router violations: $violations"
}
note "route: [llength $changed_nets] nets routed, $freed_nets of them freed from the held wiring"

# Take the keep-outs away and write the changed nets' wiring
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $::env(SRAM_PIN_KEEPOUT_LAYER)} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_def $layout_dir/eco_route.def
set file [open $layout_dir/eco_changed_nets.txt w]
puts $file [join [lsort $changed_nets] "\n"]
close $file
note [format "run time: %d s" [expr {[clock seconds] - $started}]]
set file [open $reports/eco_metal.route.txt w]
puts $file [join $summary_lines "\n"]
close $file
if {$violations > 0} {
  error "the router left $violations violations; see $reports/eco_metal.drc.rpt"
}
