# CLOCKS
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_smp -period 61095 [get_ports clk_smp]
create_clock -name clk_ring -period 20000 [get_ports clk_ring]
set_clock_uncertainty -setup 33.4 [get_clocks clk_core]
set_clock_uncertainty -setup 1833 [get_clocks clk_smp]
set_clock_uncertainty -setup 600 [get_clocks clk_ring]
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
# Functional mode holds scan shifting and the test bypasses off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLOCK CROSSINGS
# Sample FIFO data and write pointer into clk_core, bounded so that a Gray
# pointer and the word it covers arrive within one core cycle.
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
# The reset ports assert asynchronously at flops of their own domain only
# (the bridge, the synchronizers and the request flops of the reset
# handshakes), so only their arrival there is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_smp_n rst_ring_n}]
# An asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_ring_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set smp [at_mean_arrival clk_smp]
set smp_inputs [get_ports {smp_data* smp_strobe}]
set_input_delay {*}$smp -max 24000 $smp_inputs
set_input_delay {*}$smp -min 0 $smp_inputs

set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring -max 8000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 9000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

set core [at_mean_arrival clk_core]
set aid_inputs [get_ports {aid_data* aid_valid}]
set_input_delay {*}$core -max 500 $aid_inputs
set_input_delay {*}$core -min 0 $aid_inputs
set_output_delay {*}$core -max 500 [get_ports aid_ready]
set_output_delay {*}$core -min 0 [get_ports aid_ready]
set meas_outputs [get_ports {meas_data* meas_valid}]
set_input_delay {*}$core -max 555 [get_ports meas_ready]
set_input_delay {*}$core -min 0 [get_ports meas_ready]
set_output_delay {*}$core -max 555 $meas_outputs
set_output_delay {*}$core -min 0 $meas_outputs

# SCAN PORTS
# Each chain is timed on its own clock. The 400 ps leave the tile chains the
# rest of the tile's 667 ps for the route from the port to the tile pin.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 60} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 400 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$smp -max 400 [get_ports {scan_in[60]}]
set_input_delay {*}$smp -min 0 [get_ports {scan_in[60]}]
set_output_delay {*}$smp -max 400 [get_ports {scan_out[60]}]
set_output_delay {*}$smp -min 0 [get_ports {scan_out[60]}]
set_input_delay {*}$ring -max 400 [get_ports {scan_in[61]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[61]}]
set_output_delay {*}$ring -max 400 [get_ports {scan_out[61]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[61]}]
