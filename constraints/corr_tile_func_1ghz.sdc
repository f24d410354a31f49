# 1 GHZ GRADE
# The functional constraints of 900 MHz with clk_core redefined. A clock
# redefined under its own name keeps the port delays, derates and case
# analysis that name it, so only the figures that change follow.
source constraints/corr_tile_func.sdc

# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# PORT BUDGETS
# The top takes 600 ps (60% of the period) outside the tile on every port,
# scan ports included.
set_input_delay {*}$core -max 600 $inputs
set_output_delay {*}$core -max 600 $outputs
