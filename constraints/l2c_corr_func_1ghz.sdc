# 1 GHZ GRADE
# The functional constraints of 900 MHz with clk_core redefined. A clock
# redefined under its own name keeps the port delays, crossings and case
# analysis that name it. Port budgets and crossing bounds are given in ns
# and stay as they are: the crossings' 1000 ps is one core period.
source constraints/l2c_corr_func.sdc

# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
