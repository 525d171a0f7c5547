# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan
read_constraints

# Buffer the ports, so that every port that switches has a cell of its own
buffer_ports

# Place timing- and routability-driven with the pins held where the floorplan put them
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_1_gplace
