# Clock skew and insertion delay

if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
  error "clock report: no design loaded"
}
set stage $::env(LAYOUT_STAGE)
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

set clock [get_clocks -quiet clk]
if {[llength $clock] == 0} {
  error "clock report: no clock clk"
}
if {![[lindex $clock 0] is_propagated]} {
  error "clock report: clk is ideal, so there is no tree to report"
}
set corners [lmap scene [sta::scenes] {$scene name}]

# Return the mean of early and late rising arrival at a clock pin, or nothing
proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Sort the clock pins into registers and SRAMs
set block [ord::get_db_block]
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    lappend registers $pin
  }
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend srams $pin
      }
    }
  }
}
puts "clock report at $stage: [llength $registers] register and [llength $srams] SRAM clock pins"
if {[llength $registers] == 0} {
  error "clock report: no clock sinks"
}
if {[llength $srams] == 0} {
  error "clock report: no SRAM clock pins"
}

# Find the registers on port paths, whose budgets count from the mean arrival
set port_cells {}
foreach cell [get_fanout -from [get_ports -quiet {cmd* mem_* rst_n}] -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports -quiet {cmd*_ready rsp* mem_*}] -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

set lines {}
set details {}
set faults {}
foreach corner $corners {

  # Measure every register's arrival
  set arrivals {}
  set port_arrivals {}
  set unclocked 0
  foreach pin $registers {
    set arrival [rising_arrival $pin $corner]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    dict set arrivals [get_full_name $pin] $arrival
    if {[dict exists $port_cells [get_full_name [get_property $pin instance]]]} {
      lappend port_arrivals $arrival
    }
  }
  if {[dict size $arrivals] == 0} {
    error "clock report: no clock sinks reached by clk in $corner"
  }
  if {$unclocked > 0} {
    lappend faults "$unclocked registers without a clock in $corner"
  }
  set values [dict values $arrivals]
  set average [mean $values]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set port_offset 0.0
  foreach arrival $port_arrivals {
    set port_offset [expr {max($port_offset, abs($arrival - $average))}]
  }
  lappend lines [format "%-6s %-28s %8.1f %8.1f %8.1f %8.1f" $corner "registers ([dict size $arrivals])" \
    $earliest $average $latest [expr {$latest - $earliest}]]
  lappend lines [format "%-6s %-28s %8s %8s %8s %8.1f" $corner "port registers ([llength $port_arrivals])" \
    "" "" "" $port_offset]

  # Measure each SRAM clock pin against the registers that drive the SRAM's inputs
  set sram_arrivals {}
  set leads {}
  foreach pin $srams {
    set arrival [rising_arrival $pin $corner]
    if {$arrival eq ""} {
      lappend faults "[get_full_name $pin] has no clock in $corner"
      continue
    }
    lappend sram_arrivals $arrival

    # Take the inputs that the pin times by their first letter (r for rclk, w for wclk)
    set name [get_full_name $pin]
    if {![info exists drivers($name)]} {
      set side [string index [get_name $pin] 0]
      set inputs {}
      foreach input [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
        if {![get_property $input is_clock] && [string index [get_name $input] 0] eq $side} {
          lappend inputs $input
        }
      }
      set drivers($name) {}
      foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {[dict exists $arrivals [get_full_name $cell]/CLK]} {
          lappend drivers($name) [get_full_name $cell]/CLK
        }
      }
    }
    if {[llength $drivers($name)] == 0} {
      lappend faults "no register drives $name"
      continue
    }
    set driver_arrivals [lmap driver $drivers($name) {dict get $arrivals $driver}]
    lappend leads [expr {[mean $driver_arrivals] - $arrival}]
    lappend details [format "%-6s %-44s %8.1f %8.1f" $corner $name $arrival [lindex $leads end]]
  }
  if {[llength $sram_arrivals] > 0} {
    lappend lines [format "%-6s %-28s %8.1f %8.1f %8.1f %8.1f" $corner "SRAM clock pins ([llength $sram_arrivals])" \
      [tcl::mathfunc::min {*}$sram_arrivals] [mean $sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] \
      [expr {[tcl::mathfunc::max {*}$sram_arrivals] - [tcl::mathfunc::min {*}$sram_arrivals]}]]
  }
  if {[llength $leads] > 0} {
    lappend lines [format "%-6s %-28s %8.1f %8.1f %8.1f" $corner "SRAM lead on their drivers" \
      [tcl::mathfunc::min {*}$leads] [mean $leads] [tcl::mathfunc::max {*}$leads]]
  }
}

# Find the slowest clock edge at the registers and at the SRAMs
foreach {group pins} [list registers $registers SRAMs $srams] {
  set slowest 0.0
  foreach pin $pins {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  }
  lappend lines [format "largest clock slew at the %s, any corner: %.1f ps" $group $slowest]
}

# Write the table, then the worst skew between related registers
set file [open $reports/$stage.clock.rpt w]
set header [format "%-6s %-28s %8s %8s %8s %8s" corner sinks earliest mean latest skew]
puts $file "Clock arrival at $stage in ps (mean of early and late; port registers: largest offset from the mean)"
puts $file $header
puts $header
foreach line $lines {
  puts $file $line
  puts $line
}
puts $file "\nSRAM clock pins: arrival and lead on the registers that drive their inputs, in ps"
puts $file [join $details "\n"]
foreach corner $corners {
  with_output_to_variable text {report_clock_skew -scenes $corner -digits 1}
  puts $file "\n$corner:\n$text"
}
close $file

if {[llength $faults] > 0} {
  error "clock report: [join [lrange $faults 0 9] {; }]"
}
puts "clock report written to $reports/$stage.clock.rpt"
