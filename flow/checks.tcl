# Constraint, macro and supply checks

source [file join [file dirname [info script]] setup.tcl]
if {[ord::get_db_block] eq "NULL"} {
  load_stage $::env(LAYOUT_STAGE)
}

set block [ord::get_db_block]
set failures {}
proc verdict {name faults} {
  global failures
  if {[llength $faults] == 0} {
    puts "PASS $name"
    return
  }
  puts "FAIL $name: [llength $faults]"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  lappend failures $name
}

# Read the constraints, keeping every warning that names an object that does not exist or a list that is empty
sta::redirect_string_begin
read_constraints
set messages [split [sta::redirect_string_end] "\n"]
set faults {}
foreach line $messages {
  if {$line ne ""} {
    puts $line
  }
  if {[regexp {not found|does nothing|is empty|no objects} $line]} {
    lappend faults $line
  }
}
verdict "constraints match the design" $faults

# Find endpoints that no constraint reaches
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]
set report [sta::redirect_string_end]
set faults {}
foreach line [split $report "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults [string trim $line]
  }
}
if {!$clean && [llength $faults] == 0} {
  set faults [list "check_setup found faults"]
}
verdict "every endpoint constrained" $faults

# Hold every macro fixed, inside the core, on the rows' grid and apart from the others
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
if {[llength $macros] == 0} {
  lappend faults "no macros"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend faults "$name is off the placement grid at [to_um [$box xMin]] [to_um [$box yMin]]"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict "macros legal" $faults

# Check that cells sit legally in the rows once detailed placement has run
set legalized [string match *dplace* $::env(LAYOUT_STAGE)]
if {$legalized} {
  sta::redirect_string_begin
  set status [catch {check_placement -verbose} message]
  set report [sta::redirect_string_end]
  set faults {}
  if {$status} {
    lappend faults $message
  }
  verdict "placement legal" $faults
}

# Join every supply pin to its net and every supply net to the block pins
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend faults "no net $name"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend faults "$name has no block pin"
  }
  if {$legalized} {
    set status [catch {check_power_grid -net $name} message]
  } else {
    set status [catch {check_power_grid -net $name -floorplanning} message]
  }
  if {$status} {
    lappend faults "$name grid: $message"
  }
}
verdict "supplies connected" $faults

if {[llength $failures] > 0} {
  error "failed: [join $failures {, }]"
}
puts "all checks passed"
