# Menton-FSC functional mode

# Core clock, in ps
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable held low, because the function runs only with scan_en low. It
# turns every scan mux to its functional input and leaves each clock gate to
# its own enable, so shift paths are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]

# Loads, in fF
set_load 4 [get_ports {cmd*_ready rsp* scan_out*}]
set_load 10 [get_ports {mem_req_valid mem_req_write mem_req_last mem_req_id* mem_req_addr* mem_req_data* mem_fill_ready}]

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

# Command ports
set command_in [get_ports {cmd*_valid cmd*_data*}]
set_input_delay {*}$outside -max 440 $command_in
set_input_delay {*}$outside -min 0 $command_in
set_output_delay {*}$outside -max 440 [get_ports cmd*_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd*_ready]

# Response ports
set_output_delay {*}$outside -max 500 [get_ports rsp*]
set_output_delay {*}$outside -min 0 [get_ports rsp*]

# Memory link
set link_in [get_ports {mem_req_ready mem_fill_valid mem_fill_id* mem_fill_last mem_fill_data*}]
set link_out [get_ports {mem_req_valid mem_req_write mem_req_last mem_req_id* mem_req_addr* mem_req_data* mem_fill_ready}]
set_input_delay {*}$outside -max 600 $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 600 $link_out
set_output_delay {*}$outside -min 0 $link_out

# Reset and scan ports, at half the period
set south_in [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
