kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power is the Liberty's own, about 2.6 mW at 900 MHz, which is already
# above the specification's 2.0 mW per 256x64 and 1.5 mW per 128x64.

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0334]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline frozen at RTL freeze: 134.46 x 89.64 um, 1.5:1 at 56% utilization.
[[goal]]
figure = "die_area_um2"
min = 12000
max = 12053
