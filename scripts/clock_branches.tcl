# Registers' clock arrival by clock-gate branch
#
# Reads a routed stage with its extracted wires at the slow corner, finds for
# every register the nearest clock gate above it in the tree (or none), and
# writes each branch's arrivals and the box its registers occupy. It shows
# whether the registers' clock spread lies between branches or inside them.
# It is a report, not a check: it judges nothing, but stops when it cannot
# measure.

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(LAYOUT_STAGE)
set spef $layout_dir/$stage.spef
if {![file exists $spef]} {
  error "clock branches: $spef is missing; the report needs a routed stage"
}
load_stage $stage
read_constraints
set ::clock_tree_built 1
read_spef $spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $layout_dir/reports
file mkdir $reports

# Return the mean of early and late rising arrival at a clock pin, or nothing
proc rising_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Return the instance name of the nearest clock gate above a register, or "ungated"
proc nearest_gate {inst pin_name} {
  set net [[$inst findITerm $pin_name] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "ungated"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      error "clock branches: [$driver getName] ($master) lies in the clock path of [$inst getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "ungated"
}

# Measure every register and sort it into its branch
set count 0
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [rising_arrival $pin]
  if {$arrival eq ""} {
    error "clock branches: [get_full_name $pin] has no clock arrival"
  }
  set gate [nearest_gate $inst [get_property $pin lib_pin_name]]
  lassign [$inst getLocation] x y
  dict lappend branch $gate [list $arrival [to_um $x] [to_um $y]]
  lappend arrivals $arrival
  incr count
}
if {$count == 0} {
  error "clock branches: no register clock pins"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Summarize each branch: registers, arrivals, and the box around the registers
set rows {}
foreach gate [dict keys $branch] {
  set members [dict get $branch $gate]
  set times [lmap member $members {lindex $member 0}]
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  lappend rows [list $gate [llength $members] $early [mean $times] $late [expr {$late - $early}] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set sorted [lsort -real $arrivals]
proc at_share {sorted share} {
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
}
set means [lmap row $rows {lindex $row 3}]
set inside [lmap row $rows {lindex $row 5}]

set file [open $reports/$stage.clock_branches.rpt w]
proc say {line} {
  global file
  puts $file $line
  puts $line
}
say "Registers' clock arrival at $stage by clock-gate branch, slow corner, in ps (mean of early and late)"
say [format "registers %d in %d branches (%d gates and the ungated tree)" $count [llength $rows] [expr {[llength $rows] - 1}]]
say [format "all registers: earliest %.1f, latest %.1f, spread %.1f" [lindex $sorted 0] [lindex $sorted end] \
  [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
say [format "1st to 99th percentile: %.1f to %.1f, spread %.1f" [at_share $sorted 0.01] [at_share $sorted 0.99] \
  [expr {[at_share $sorted 0.99] - [at_share $sorted 0.01]}]]
say [format "branch means: %.1f to %.1f, spread %.1f" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
say [format "largest spread inside one branch: %.1f" [tcl::mathfunc::max {*}$inside]]
set header [format "%-72s %5s %8s %8s %8s %7s %7s %7s" branch regs earliest mean latest spread "x um" "y um"]
foreach {title rows_shown} [list \
  "earliest branches by mean" [lrange [lsort -real -index 3 $rows] 0 9] \
  "latest branches by mean" [lrange [lsort -real -decreasing -index 3 $rows] 0 9] \
  "widest spread inside a branch" [lrange [lsort -real -decreasing -index 5 $rows] 0 9]] {
  say "\n$title"
  say $header
  foreach row $rows_shown {
    say [format "%-72s %5d %8.1f %8.1f %8.1f %7.1f %7.1f %7.1f" {*}$row]
  }
}
say "\nevery branch"
say $header
foreach row [lsort -index 0 $rows] {
  puts $file [format "%-72s %5d %8.1f %8.1f %8.1f %7.1f %7.1f %7.1f" {*}$row]
}
close $file
puts "clock branches written to $reports/$stage.clock_branches.rpt"
