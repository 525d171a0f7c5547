# Clock leaf trim on the routed wires
#
# The tree builder balances the leaves on estimated wires, and the routed
# wires then move whole leaves apart. On R06 the registers' clock arrival
# spread 30.8 ps at the slow corner across the means of its 3,616 leaf nets,
# while no leaf net spread more than 3.9 ps inside itself; the leaf means
# estimated at the tree matched the routed ones only loosely (correlation
# 0.84, 2.9 ps apart on average), so a balance chosen at the tree mends
# little (run C02). The trim therefore works on the extracted wires: it
# finds the window of CLOCK_TRIM_WINDOW ps that holds the most leaf means at
# the slow corner, and gives each leaf buffer below the window its RVT twin
# (about 9 ps later at the slow corner) and each one above it its SLVT twin
# (about 5 ps earlier). A twin has the same footprint and pins, so no wire
# changes and the extracted parasitics stay valid. The hold repair that
# follows sees the new arrivals.

# Return the mean of early and late rising clock arrival at a pin in one corner
proc trim_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "clock trim: no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the worst setup slack at a register's data inputs, or at its outputs
proc trim_register_slack {inst side} {
  set worst ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set direction [$mterm getIoType]
    set name [$mterm getName]
    if {($side eq "in" && $direction eq "INPUT" && $name in {D SI SE}) || ($side eq "out" && $direction eq "OUTPUT")} {
      set slack [get_property [get_pins [$inst getName]/$name] slack_max]
      if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Return a dict from each leaf net to the register clock pins on it
proc trim_leaf_nets {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL"} {
      error "clock trim: [get_full_name $pin] has no net"
    }
    dict lappend leaves [$net getName] $pin
  }
  if {[dict size $leaves] == 0} {
    error "clock trim: no register clock pins"
  }
  return $leaves
}

# Return a dict from each leaf net to its registers' mean arrival in one corner
proc trim_leaf_means {leaves corner} {
  set means {}
  dict for {net pins} $leaves {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [trim_arrival $pin $corner]}]
    }
    dict set means $net [expr {$total / [llength $pins]}]
  }
  return $means
}

# Return the earliest mean, the latest and their spread
proc trim_range {means} {
  set values [lsort -real [dict values $means]]
  return [list [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Trim the leaves, write what was changed, and return lines for the stage summary
proc trim_clock_leaves {report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set width $::env(CLOCK_TRIM_WINDOW)
  set leaves [trim_leaf_nets]
  set slow [trim_leaf_means $leaves slow]
  set fast_before [trim_range [trim_leaf_means $leaves fast]]
  set slow_before [trim_range $slow]

  # The window of the given width that holds the most leaf means
  set values [lsort -real [dict values $slow]]
  set count [llength $values]
  set best_inside -1
  set last 0
  for {set first 0} {$first < $count} {incr first} {
    set low [lindex $values $first]
    while {$last < $count && [lindex $values $last] <= $low + $width} {
      incr last
    }
    if {$last - $first > $best_inside} {
      set best_inside [expr {$last - $first}]
      set window_low $low
    }
  }
  set window_high [expr {$window_low + $width}]

  # Swap the buffer that drives each leaf outside the window for its twin
  set changes {}
  set kept {}
  dict for {net mean} $slow {
    if {$mean >= $window_low && $mean <= $window_high} {
      continue
    }
    set driver ""
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock trim: leaf net $net has no driver"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+_ASAP7_75t_)L$} $master -> stem]} {
      error "clock trim: leaf net $net is driven by [$driver getName] ($master), not an LVT buffer"
    }

    # Leave a leaf that also clocks a gate or a macro, since its swap would move their branches too
    set registers {}
    foreach pin [dict get $leaves $net] {
      dict set registers [$block findInst [get_full_name [get_property $pin instance]]] 1
    }
    set registers [dict keys $registers]
    set other 0
    foreach iterm [[$block findNet $net] getITerms] {
      if {![$iterm isOutputSignal] && [lsearch -exact $registers [$iterm getInst]] < 0} {
        incr other
      }
    }
    if {$other > 0} {
      lappend kept [list $net "clocks $other other pins"]
      continue
    }

    # A later clock takes time from the paths that the registers launch, an
    # earlier one from the paths that they capture. Leave the leaf where such
    # a path has less than CLOCK_TRIM_SLACK_FLOOR, or less than
    # CLOCK_TRIM_LOOP_FLOOR at a register of the forwarding loop and stamp paths
    set side [expr {$mean < $window_low ? "out" : "in"}]
    set short ""
    foreach inst $registers {
      set slack [trim_register_slack $inst $side]
      if {$slack eq ""} {
        continue
      }
      set floor $::env(CLOCK_TRIM_SLACK_FLOOR)
      foreach pattern $::env(CLOCK_TRIM_LOOP_REGISTERS) {
        if {[string match $pattern [$inst getName]]} {
          set floor $::env(CLOCK_TRIM_LOOP_FLOOR)
        }
      }
      if {$slack < $floor} {
        set short [format "setup slack %.1f ps at %s on the side that loses (floor %s ps)" $slack [$inst getName] $floor]
        break
      }
    }
    if {$short ne ""} {
      lappend kept [list $net $short]
      continue
    }
    set twin [expr {$mean < $window_low ? "${stem}R" : "${stem}SL"}]
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "clock trim: no master $twin"
    }
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster $twin_master
    $driver setDoNotTouch $held
    lappend changes [list $net [$driver getName] $master $twin $mean]
  }

  # Measure again and write every change
  set slow_after [trim_leaf_means $leaves slow]
  set fast_after [trim_range [trim_leaf_means $leaves fast]]
  set file [open $report_file w]
  puts $file "Clock leaf trim at the slow corner: leaf nets' mean register clock arrival in ps"
  puts $file [format "window %.1f to %.1f (%.1f ps), %d of %d leaf nets outside, %d swapped" \
    $window_low $window_high $width [expr {[llength $changes] + [llength $kept]}] [dict size $leaves] [llength $changes]]
  puts $file [format "%-32s %-40s %-22s %-22s %8s %8s" net buffer was now before after]
  foreach change $changes {
    lassign $change net inst master twin mean
    puts $file [format "%-32s %-40s %-22s %-22s %8.1f %8.1f" $net $inst $master $twin $mean [dict get $slow_after $net]]
  }
  puts $file "\nleaf nets outside the window and left as they are: [llength $kept]"
  foreach entry $kept {
    lassign $entry net reason
    puts $file [format "%-32s %8.1f  %s" $net [dict get $slow_after $net] $reason]
  }
  close $file
  set slow_after [trim_range $slow_after]
  return [list \
    [format "clock trim: %d of %d leaf buffers swapped, %d outside the window left (window %.1f ps)" \
      [llength $changes] [dict size $leaves] [llength $kept] $width] \
    [format "clock trim: leaf means spread %.1f -> %.1f ps (slow), %.1f -> %.1f ps (fast)" \
      [lindex $slow_before 2] [lindex $slow_after 2] [lindex $fast_before 2] [lindex $fast_after 2]]]
}
