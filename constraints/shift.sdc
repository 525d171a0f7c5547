# Menton-FSC scan shift mode

# Shift clock, in ps
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable held high, because this mode covers shifting alone. Every
# flip-flop then takes its scan input and every clock gate is open, so the
# chains are timed from scan_in to scan_out through all registers.
set_case_analysis 1 [get_ports scan_en]

# Loads, in fF
set_load 4 [all_outputs]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate doubled, because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port at 40% of the period
set_input_delay {*}$outside -max [expr {0.4 * $period}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
