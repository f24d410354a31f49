# CLOCKS
# Every clock port carries the 100 MHz shift clock.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_smp -period 10000 [get_ports clk_smp]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they carry 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE
# Shift mode: the scan muxes select scan_in and the clock gates and reset
# bypasses are held open by test_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLOCK CROSSINGS
# No chain mixes domains, so the functional crossings keep their bounds.
# Sample FIFO data and write pointer into clk_core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
# Asynchronous transfer, no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# Sample FIFO read pointer back into clk_smp.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# Asynchronous transfer, no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
# Ring handshake request and held packet into clk_core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Asynchronous transfer, no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring handshake acknowledge and read data back into clk_ring.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Asynchronous transfer, no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# RESETS
# The tester holds every reset port released while it shifts. The flops then
# take their scan inputs, and test_mode blocks the asynchronous clears, so no
# reset path is live in this mode.
set_case_analysis 1 [get_ports {rst_core_n rst_smp_n rst_ring_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set core_inputs {aid_data* aid_valid meas_ready}
set core_outputs {aid_ready meas_data* meas_valid}
for {set chain 0} {$chain < 60} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 3000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

set smp [at_mean_arrival clk_smp]
set smp_inputs [get_ports {smp_data* smp_strobe scan_in[60]}]
set_input_delay {*}$smp -max 3000 $smp_inputs
set_input_delay {*}$smp -min 0 $smp_inputs
set_output_delay {*}$smp -max 3000 [get_ports {scan_out[60]}]
set_output_delay {*}$smp -min 0 [get_ports {scan_out[60]}]

set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data* ring_in_valid scan_in[61]}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid scan_out[61]}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
