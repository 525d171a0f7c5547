# Scan flip-flop swap

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_2_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  error "no net $::env(SCAN_ENABLE)"
}

# Hold every scan input low until the chains are stitched after global placement
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_net [odb::dbNet_create $block scan_tie]
set tie [odb::dbInst_create $block $tie_master scan_tie]
[$tie findITerm L] connect $tie_net

# Replace each DFFHQN by the SDFH of the same drive and flavor, keeping name, place and nets
set swapped 0
set others [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![regexp {^(SDFH|ICG)} $master_name]} {
      dict incr others $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
puts "swapped $swapped flip-flops for scan flip-flops"
dict for {master count} $others {
  puts "not swapped: $count of $master"
}

# Hold the nets that the base keeps for the saturating revision: each ALU's
# carry out of bit 63, the lookup's take of the forwarded word, and the
# refill from a stamp of all ones. The revision's ECO connects to them by
# name, so no repair may buffer, fold or remove them. The scan swap above
# rebuilds the flip-flops on them, so they are held from here on.
set kept_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^u_bank_[0-3][./]u_alu[./](add_carry|forward_hit|refill_after_saturation\\?\[\d+\\?\])$} [$net getName]]} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
if {$kept_nets != $::env(ECO_KEPT_NETS)} {
  error "$kept_nets nets kept for the saturating revision, expected $::env(ECO_KEPT_NETS)"
}
puts "scan: $kept_nets nets kept for the saturating revision"

global_connect
save_stage 3_scan
