# RELEASE 1.2
# The 1 GHz grade: clk_core at 1.000 ns with 30 ps of setup uncertainty.
# Release 1.1's tile misses by 25 ps on 17 endpoints, all of them register
# to register inside chan_seq, replica_gen, corr_array and dump_unit, so
# the repair holds the placement and changes sizes and buffers only.
set eco_prefix eco_1_2
set eco_moves {unbuffer sizeup vt_swap buffer}
set eco_setup_margin 10       ;# ps, for the difference to the sign-off extraction
set eco_hold_margin 10        ;# ps, where useful skew cuts into hold
set eco_rounds 3
set eco_resize {}
set eco_clock_parents {}

# USEFUL SKEW
# The ripple carry of the power-bin adder in dump_unit runs from
# held_first_ms to the top bits of bin_new through 24 LVT stages, and with
# every size tried it still ended 0.2 ps inside the period in the router's
# timer. Those four registers are clocked through a BUFx4 of their own: the
# paths that they launch have over 200 ps to spare and the functional hold
# paths into them over 100 ps. Their scan inputs come straight from other
# flops of the chain, and the hold repair pads those to the margin above.
set eco_clock_delays {{^u_dump_unit\.bin_new\\\[2[4-7]\\\]} BUFx4_ASAP7_75t_R}
