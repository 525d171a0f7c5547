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
set libraries {}
foreach vt $::env(LAYOUT_VT) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${suffix}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
    lappend libraries $lib
  }
}
foreach macro $::env(LAYOUT_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
  lappend libraries $platform/lib/NLDM/$macro.lib
}
read_db $layout_dir/final.odb

# Extract the wires in each corner's session and write them for that corner.
# The kit has one set of extraction rules, so both files carry the same
# capacitance; each is named for its corner as the integrator reads it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/menton_fsc_$corner.spef
read_spef $handoff/menton_fsc_$corner.spef

# Clock the view in the functional mode. The ports get no driving cell and
# no load, so that the view's arcs leave the integrator's own drive and load
# to the top, and no derate or uncertainty, which the top applies itself.
create_clock -name clk -period $::env(HANDOFF_PERIOD) [get_ports clk]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
set_propagated_clock [all_clocks]
write_timing_model -library_name menton_fsc_$corner $handoff/menton_fsc_$corner.lib
puts "wrote $handoff/menton_fsc_$corner.lib"

# The block's constraints give every port delay against the clock arrival at
# a register of the routed tree, which only the sign-off's helper finds. The
# hand-off constraints give each delay as a number against the clock edge at
# the clk pin instead, taken from that register's arrival in this session, so
# they are written for each corner.

# Render one constraint word, leaving object queries as they were written
proc sdc_word {word} {
  if {[string match {\[*\]} $word]} {
    return $word
  }
  return [list $word]
}

# Record each constraint of the file being read, and give a query back as text
proc record_constraint {name args} {
  if {[string match get_* $name] || [string match all_* $name]} {
    return "\[[join [concat $name [lmap word $args {sdc_word $word}]]]\]"
  }
  lappend ::recorded [concat [list $name] $args]
  return ""
}

# Move a port delay from the reference register to the clock edge at the pin.
# The sign-off's timer takes the register's late arrival for a -max delay and
# its early one for a -min delay, on inputs and outputs alike. The router's
# timer reads an output delay's reference as a capture clock instead (early
# for -max, with credit for the shared clock path), so its own slacks on
# the block's constraints differ from these on outputs.
proc delay_as_number {command early late} {
  set at [lsearch -exact $command -reference_pin]
  if {$at < 0} {
    return $command
  }
  set command [lreplace $command $at [expr {$at + 1}]]
  set sign [expr {[lindex $command 0] eq "set_input_delay" ? 1 : -1}]
  foreach {side arrival} [list -max $late -min $early] {
    set at [lsearch -exact $command $side]
    if {$at >= 0} {
      set value [expr {[lindex $command $at+1] + $sign * $arrival}]
      return [lreplace $command $at+1 $at+1 [format %.2f $value]]
    }
  }
  error "handoff: [lindex $command 0] with a reference pin but neither -max nor -min"
}

# Write a mode's constraints with every port delay as a number. The file is
# read paragraph by paragraph in an interpreter of its own, whose unknown
# commands are recorded, so that variables and expressions come out as
# values. A paragraph that sets no constraint, such as the helper's, is left out.
proc write_handoff_sdc {source target head early late} {
  set reader [interp create]
  interp alias $reader record_constraint {} record_constraint
  interp alias $reader at_mean_arrival {} apply {{clock} {list -clock $clock -reference_pin mean}}
  $reader eval {
    rename source {}
    proc source {path} {}
    proc unknown {args} { record_constraint {*}$args }
  }
  set channel [open $source]
  set lines [split [read $channel] "\n"]
  close $channel
  lappend lines ""
  set text $head
  set paragraph ""
  set emitted 0
  set command ""
  foreach line $lines {
    if {$command eq "" && [string trim $line] eq ""} {
      if {$emitted} {
        append text "\n" $paragraph
      }
      set paragraph ""
      set emitted 0
      continue
    }
    if {$command eq "" && [string match "#*" [string trim $line]]} {
      append paragraph $line "\n"
      continue
    }
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set ::recorded {}
    $reader eval $command
    set command ""
    foreach constraint $::recorded {
      set constraint [delay_as_number $constraint $early $late]
      append paragraph [join [lmap word $constraint {sdc_word $word}]] "\n"
      if {[lindex $constraint 0] eq "create_clock"} {
        set clock [lindex $constraint [lsearch -exact $constraint -name]+1]
        append paragraph "set_propagated_clock \[get_clocks $clock\]\n"
      }
      incr emitted
    }
  }
  interp delete $reader
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
}

# Read each mode's constraints with the tree built, find the register whose
# clock arrives nearest the mean, and write the hand-off constraints
set ::clock_tree_built 1
set stamp [clock format [file mtime $layout_dir/final.odb] -format "%Y-%m-%d %H:%M"]
set titles {func "functional mode" shift "scan shift mode"}
foreach mode {func shift} {
  # The first mode takes over the session's scene; a later one needs its own
  read_sdc -mode $mode constraints/$mode.sdc
  if {$mode ne "func"} {
    define_scene $mode -mode $mode -liberty $libraries
  }
  set words [at_mean_arrival clk]
  if {[llength $words] != 4} {
    error "handoff: no clock arrival at the registers in mode $mode, so the port delays cannot be set"
  }
  set reference [lindex $words 3]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  set mean [mean_clock_arrival clk]
  set head [format {# Menton-FSC hand-off constraints, %s, %s corner
# Generated by flow/handoff.tcl (make handoff) from %s of %s.
# Do not edit: make handoff writes it again.

# Every port delay counts from the clock edge at the clk pin. It is the port
# budget of the block's sign-off constraints, which count from the clock
# arrival at the register nearest the mean of the routed tree, plus that
# arrival for an input or less it for an output. The register is
# %s, whose
# clock arrives at %.2f ps early and %.2f ps late at this corner with the
# derates below (mean of the registers %.2f ps). As in the sign-off's timing,
# -max delays take the late arrival and -min delays the early one. The
# delays hold only with the clock propagated through the block's tree, and
# only at this corner.
} [dict get $titles $mode] $corner $layout_dir/final.odb $stamp [get_full_name $reference] $early $late $mean]
  set target $handoff/menton_fsc_${mode}_$corner.sdc
  write_handoff_sdc constraints/$mode.sdc $target $head $early $late
  puts [format "wrote %s: reference %s, early %.2f ps, late %.2f ps, mean %.2f ps" \
    $target [get_full_name $reference] $early $late $mean]
}

# Return the boxes of an area that no cut covers, in strips from west to east
proc uncovered_boxes {area cuts} {
  lassign $area left bottom right top
  set edges [list $left $right]
  foreach cut $cuts {
    lappend edges [lindex $cut 0] [lindex $cut 2]
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  set open [dict create]
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set spans {}
    foreach cut $cuts {
      lassign $cut cut_left cut_bottom cut_right cut_top
      if {$cut_left <= $x0 && $cut_right >= $x1} {
        lappend spans [list $cut_bottom $cut_top]
      }
    }
    set free {}
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend free [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} {
      lappend free [list $y $top]
    }

    # Close the strips that end here and open the new ones
    dict for {span start} $open {
      if {$span ni $free} {
        lassign $span y0 y1
        lappend boxes [list $start $y0 $x0 $y1]
        dict unset open $span
      }
    }
    foreach span $free {
      if {![dict exists $open $span]} {
        dict set open $span $x0
      }
    }
  }
  dict for {span start} $open {
    lassign $span y0 y1
    lappend boxes [list $start $y0 $right $y1]
  }
  return $boxes
}

# Write the abstract, the netlist and the GDS once
if {$corner eq "slow"} {
  set abstract $handoff/menton_fsc.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Cut each pin out of the obstruction on its layer. The router takes the
  # obstruction as one wide shape, so each cut clears the pin by the kit's
  # spacing between a wide shape and a run of the pin's length, and by at
  # least one track pitch. That is 0.072 um on M4 and M5, and 1.0 um around
  # the M9 straps.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set wide [expr {max([$die dx], [$die dy])}]
  set cuts [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set length [expr {max([$box getDX], [$box getDY])}]
        set clearance [expr {max([$layer getSpacing $wide $length], [$layer getPitch])}]
        dict lappend cuts [$layer getName] [list \
          [expr {max([$box xMin] - $clearance, [$die xMin])}] [expr {max([$box yMin] - $clearance, [$die yMin])}] \
          [expr {min([$box xMax] + $clearance, [$die xMax])}] [expr {min([$box yMax] + $clearance, [$die yMax])}]]
      }
    }
  }

  # write_abstract_lef blocks each used layer over the whole die, pins included, so its OBS section is written again here
  set channel [open $abstract]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -exact $lines "  OBS"]
  set end [lsearch -exact -start $start $lines "  END"]
  if {$start < 0 || $end < 0} {
    error "handoff: no OBS section in $abstract"
  }
  set units [$block getDbUnitsPerMicron]
  set section [list "  OBS"]
  foreach line [lrange $lines $start+1 $end-1] {
    if {[regexp {^\s*RECT } $line]} {
      continue
    }
    if {![regexp {^\s*LAYER (\S+) ;$} $line -> name]} {
      error "handoff: unexpected line in the OBS section of $abstract: $line"
    }
    lappend section "    LAYER $name ;"
    set boxes [uncovered_boxes $area [expr {[dict exists $cuts $name] ? [dict get $cuts $name] : {}}]]
    foreach box $boxes {
      lappend section "     RECT  [join [lmap value $box {expr {double($value) / $units}}]] ;"
    }
    if {[dict exists $cuts $name]} {
      puts "abstract: $name obstruction in [llength $boxes] boxes around [llength [dict get $cuts $name]] pin shapes"
    }
  }
  lappend section "  END"
  set channel [open $abstract w]
  puts -nonewline $channel [join [concat [lrange $lines 0 $start-1] $section [lrange $lines $end+1 end]] "\n"]
  close $channel

  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
      odb::dbInst_destroy $inst
    }
  }
  write_verilog $handoff/menton_fsc.v
  file copy -force $layout_dir/final.gds $handoff/menton_fsc.gds
  puts "wrote the abstract, netlist and GDS in $handoff"
}
