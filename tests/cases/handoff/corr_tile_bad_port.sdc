# CLOCK
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.4 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The replay data group is misspelt, so its ports are left unconstrained.
set_input_delay -clock clk_core -max 667 [get_ports {rpl_date* rpl_valid}]
set_input_delay -clock clk_core -min 0 [get_ports {rpl_date* rpl_valid}]
