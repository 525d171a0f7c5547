# Menton-FSC synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first so that flip-flops come from it
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_libs {}
foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend vt_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
set first_vt [lindex $::env(SYNTH_VT) 0]
read_liberty [list {*}[glob $lib_dir/asap7sc7p5t_SEQ_${first_vt}_SS_nldm_*.lib] {*}$vt_libs]
read_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib]

# Read cell and macro views for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef [glob $lef_dir/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_*.lef]
}
read_lef [list $lef_dir/fakeregfile_128x64.lef $lef_dir/fakeregfile_32x46.lef]

# Bar flip-flops without a scan twin, latches and scan cells
# DFFHQNx1 to x3 are the only flops left, because layout swaps them for SDFH
# cells. The xp and x1p sizes are barred as in the platform's layout flow,
# which leaves them out to ease routing.
set_dont_use {DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Read the design
set_reset_inputs rst_n
set rtl_options [list -top $top]
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend rtl_options -parameter $parameter
    }
}
read_rtl {*}$rtl_options $::env(SYNTH_RTL)

# Keep modules apart where cells are to be counted by module
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

# Keep every register by name, in its stored polarity
# Registers that are constant or equal stay too: the reserved status bit is
# carried low through the response pipeline, and the RTL check follows it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Derate late paths 5% over sign-off, as room for what placement and the
# clock tree take
set_timing_derate -late 1.10 -cell_delay

# Keep slack for the saturating revision
# Its saturation logic lengthens every path into fwd_word_q and, through the
# forwarded meter stamp, the paths from the execute stage into t_refill_q, so
# the base keeps that delay plus 30 ps on both.
set saturation_margin $::env(SYNTH_SATURATION_MARGIN)
set forward_ends [get_cells -hierarchical *u_alu.fwd_word_q* -quiet]
set refill_ends [get_cells -hierarchical *u_alu.t_refill_q* -quiet]
set execute_starts [get_cells -hierarchical {*u_alu.t_* *u_alu.fwd_word_q*} -quiet]
if {[llength $forward_ends]} {
    set_path_margin $saturation_margin -to $forward_ends
    set_path_margin $saturation_margin -from $execute_starts -to $refill_ends
    puts "synth: $saturation_margin ps kept into [llength $forward_ends] forwarding and [llength $refill_ends] refill registers"
}

# Count port delays from the registers' clock edge, as the constraints do
set_layout_estimate -figures {latency 0}

# Keep the instantiated clock gates, even where an enable is constant
set clock_gates [get_cells -hierarchical *.u_cell -quiet]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build, following an earlier build's choices where one is given
# The saturating revision is built like the base, so that its netlist differs
# from the base's only where the RTL does.
set build_options [list -stages $out/stages]
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend build_options -like $::env(SYNTH_LIKE)
}
puts "synth: building $top"
synthesize {*}$build_options

# Write the netlist
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_choices > $out/choices.txt

# Report against the sign-off constraints alone
set_timing_derate -late 1.05 -cell_delay
if {[llength $forward_ends]} {
    unset_path_exceptions -to [get_cells -hierarchical {*u_alu.fwd_word_q* *u_alu.t_refill_q*}]
}

# Report results and cell usage
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_check_types > $out/design_rules.txt

# Report the worst paths at the slow corner
# The estimate counts the buffers that are left to layout; the timer's own
# checks take their nets unbuffered and so read far worse on wide fan-outs.
report_estimate -path_count 4 > $out/worst_paths.txt
report_checks -path_count 50 -format end > $out/unbuffered_ends.txt

# Report the one-cycle loops and the refill path
foreach {loop pattern} {forward *u_alu.fwd_word_q* refill *u_alu.t_refill_q* pending_line *u_pmt.entry_line_q* pending_valid *u_pmt.entry_valid_q*} {
    set ends [get_cells -hierarchical $pattern -quiet]
    if {[llength $ends]} {
        report_checks -to $ends -path_count 1 > $out/loop_$loop.txt
    } else {
        puts "synth: no register matches $pattern"
    }
}

# Count cells by class, threshold and top-level instance
set classes {}
set area_of {}
set thresholds {}
set modules {}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set area [get_property $cell area]
    switch -glob -- $ref {
        fakeregfile_* { set class macro }
        DFF* - SDF* { set class flop }
        ICG* { set class clock_gate }
        BUF* - HB* { set class buffer }
        INV* - CKINV* { set class inverter }
        TIE* { set class tie }
        default { set class logic }
    }
    dict incr classes $class
    dict set area_of $class [expr {[dict exists $area_of $class] ? [dict get $area_of $class] + $area : $area}]
    if {$class ne "macro"} {
        dict incr thresholds [lindex [split $ref _] end]
    }
    set module top
    regexp {^(u_[^./]+)} [get_full_name $cell] -> module
    dict incr modules "$module $class"
}
set counts [open $out/cell_classes.txt w]
puts $counts [format "%-12s %8s %12s" class cells area_um2]
set total_cells 0
set total_area 0.0
foreach class {flop clock_gate logic buffer inverter tie macro} {
    set number [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    set area [expr {[dict exists $area_of $class] ? [dict get $area_of $class] : 0.0}]
    puts $counts [format "%-12s %8d %12.2f" $class $number $area]
    incr total_cells $number
    set total_area [expr {$total_area + $area}]
}
puts $counts [format "%-12s %8d %12.2f" total $total_cells $total_area]
set standard [expr {$total_cells - ([dict exists $classes macro] ? [dict get $classes macro] : 0)}]
puts $counts ""
puts $counts [format "%-12s %8s %8s" threshold cells share]
dict for {suffix number} $thresholds {
    puts $counts [format "%-12s %8d %7.1f%%" $suffix $number [expr {100.0 * $number / $standard}]]
}
puts $counts ""
puts $counts [format "%-24s %-12s %8s" instance class cells]
foreach key [lsort [dict keys $modules]] {
    puts $counts [format "%-24s %-12s %8d" {*}$key [dict get $modules $key]]
}
close $counts
puts "synth: wrote $out/$top.v with $total_cells cells"
