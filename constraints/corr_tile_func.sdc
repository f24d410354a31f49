# CLOCK
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.4 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they carry 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE
# Functional mode holds scan shifting and the test bypasses off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The top takes 667 ps (60% of the period) outside the tile on every port,
# scan ports included.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set inputs [get_ports {rst_core_n rpl_frame rpl_valid rpl_stale rpl_data* rpl_wptr* cmd_valid cmd_data* evt_ready scan_in*}]
set outputs [get_ports {rpl_req rpl_addr* cmd_ready evt_valid evt_data* scan_out*}]
set_input_delay {*}$core -max 667 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 667 $outputs
set_output_delay {*}$core -min 0 $outputs
