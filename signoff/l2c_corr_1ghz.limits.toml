kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The same 1.4 mW as in the 900 MHz limits is added to each 256x256, so the
# SRAM power is counted once at both grades. With the Liberty's own power,
# about 2.9 mW at 1 GHz, each 256x256 is above the specification's 4 mW. The
# 128x64's Liberty figure is already above its 1.5 mW.
[power.macro_mw]
fakeram7_256x256 = 1.4

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 61.095
uncertainty_ns = [0.008, 1.833]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 24.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "aid_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_pass_cycles"
max = 512

[[goal]]
figure = "bench_columns"
min = 24
max = 40

[[goal]]
figure = "hypothesis_ms_per_kcycle"
value = "4000 * bench_columns / bench_pass_cycles"
