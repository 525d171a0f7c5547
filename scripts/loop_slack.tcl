# Worst setup slack of the two one-cycle loops

source [file join [file dirname [info script]] .. flow setup.tcl]
if {[ord::get_db_block] eq "NULL"} {
  load_stage $::env(LAYOUT_STAGE)
}
read_constraints

# Time a stage with a clock tree on its propagated clocks
set stage_number [scan $::env(LAYOUT_STAGE) %d]
if {$stage_number ne "" && $stage_number >= 5} {
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_propagated_clock [all_clocks]
  puts "clocks propagated through the tree of $::env(LAYOUT_STAGE)"
}
estimate_parasitics -placement

set loops {
  forward {fwd_word_q}
  pending-miss {entry_line_q entry_valid_q}
}
set units {
  forward u_alu
  pending-miss u_pmt
}

set missing {}
set lines {}
dict for {loop registers} $loops {
  set unit [dict get $units $loop]
  set row [format "%-13s" $loop]
  set loop_worst ""
  for {set bank 0} {$bank < 4} {incr bank} {
    set pins {}
    foreach register $registers {
      set pins [concat $pins [get_pins -quiet -hierarchical "u_bank_${bank}*${unit}*${register}*/D"]]
    }
    if {[llength $pins] == 0} {
      lappend missing "bank $bank $loop ($registers)"
      append row [format " %10s" none]
      continue
    }
    set worst ""
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        lappend missing "[get_full_name $pin] is not timed"
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    append row [format " %10.1f" $worst]
    if {$loop_worst eq "" || ($worst ne "" && $worst < $loop_worst)} {
      set loop_worst $worst
    }
    puts "$loop loop, bank $bank: [llength $pins] endpoints, worst slack [format %.1f $worst] ps"
  }
  append row [format " %10.1f" $loop_worst]
  lappend lines $row
}

# Time the forwarded stamp's paths into the refill registers
set row [format "%-13s" stamp]
set stamp_worst ""
for {set bank 0} {$bank < 4} {incr bank} {
  set slack [stamp_path_slack $bank]
  if {$slack eq "" || $slack eq "INF"} {
    lappend missing "bank $bank stamp paths (execute stage to t_refill_q)"
    append row [format " %10s" none]
    continue
  }
  append row [format " %10.1f" $slack]
  if {$stamp_worst eq "" || $slack < $stamp_worst} {
    set stamp_worst $slack
  }
  puts "stamp paths, bank $bank: worst slack [format %.1f $slack] ps"
}
if {$stamp_worst eq ""} {
  append row [format " %10s" none]
} else {
  append row [format " %10.1f" $stamp_worst]
}
lappend lines $row

puts ""
puts "Worst setup slack in ps at $::env(LAYOUT_STAGE)"
puts [format "%-13s %10s %10s %10s %10s %10s" loop "bank 0" "bank 1" "bank 2" "bank 3" worst]
foreach line $lines {
  puts $line
}

if {[llength $missing] > 0} {
  error "loop endpoints missing or untimed: [join $missing {; }]"
}
