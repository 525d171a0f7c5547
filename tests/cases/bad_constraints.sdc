# Broken constraints

set_false_path -to [get_pins u_no_such_unit/state_q/D]
set_multicycle_path 2 -from [get_ports cmd9_valid]
unset_output_delay -clock clk [get_ports rsp0_data*]
