# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_2_stitch
read_constraints
revision_budgets

# Repair slew, load and fanout after stitching, then setup, then legalize
saturation_cones_to_slvt
estimate_parasitics -placement
repair_design

# Repair setup with a margin, which keeps the saturating revision's reserve on
# the forwarding loop and covers what the tree and the wires take later
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
saturation_cones_to_slvt
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_3_dplace
