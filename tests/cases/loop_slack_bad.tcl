# Loop slack report without the forwarding registers of bank 2

source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_stage $::env(LAYOUT_STAGE)
set block [ord::get_db_block]

# Rename the forwarding registers of bank 2 out of the loop's reach
puts "renaming the forwarding registers of bank 2"
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_bank_2\W+u_alu\W+)fwd_word_q(.*)$} $name -> head tail]} {
    $inst rename "${head}moved_word_q$tail"
    incr renamed
  }
}
if {$renamed == 0} {
  error "no forwarding registers in bank 2 to rename"
}

# Rename the meter refill registers of bank 1, so that its stamp paths have no end
puts "renaming the refill registers of bank 1"
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_bank_1\W+u_alu\W+)t_refill_q(.*)$} $name -> head tail]} {
    $inst rename "${head}moved_refill_q$tail"
    incr renamed
  }
}
if {$renamed == 0} {
  error "no refill registers in bank 1 to rename"
}

set status [catch {source [file join [file dirname [info script]] .. .. scripts loop_slack.tcl]} message]
puts "loop report ended: $message"
if {!$status || ![string match "*bank 2 forward*" $message]} {
  error "loop report passed without the forwarding registers of bank 2"
}
if {![string match "*bank 1 stamp*" $message]} {
  error "loop report passed without the refill registers of bank 1"
}
puts "loop report failed without its endpoints, as it must"
