# RELEASE 1.2
# The 1 GHz grade on release 1.1's top, timed with the repaired tile's views.
# Release 1.1 misses by 35 ps on four endpoints: the loop engine's CORDIC,
# the load of SMP_OVERFLOW that release 1.1 added, and the replay bank flag.
set eco_prefix eco_1_2
set eco_moves {unbuffer sizeup vt_swap buffer}
set eco_setup_margin 10       ;# ps, for the difference to the sign-off extraction
set eco_hold_margin 0         ;# ps, hold is repaired only where it fails
set eco_rounds 3

# CLOCK LEAF OF RELEASE 1.1
# Release 1.1 hung the 16 flops of the lost-entry count on a BUFx4 leaf of
# their own, 126 um east of its parent, which clocks them up to 95 ps after
# the earliest clk_smp register. The leaf grows to a BUFx16f and moves one
# level up the tree, onto the net that feeds its old parent.
set eco_resize {eco_1_1_clkbuf_4 BUFx16f_ASAP7_75t_R}
set eco_clock_parents {eco_1_1_clkbuf_4 clknet_2_1_0_clk_smp}

# USEFUL SKEW
# The CORDIC step from x[12] to y[19] is 33 LVT stages of adders, and the
# tree clocks y[19] about 17 ps before x[12]. y[19] is clocked through a
# BUFx4 of its own: the paths that it launches, into x[13..18], have 40 ps
# to spare in the router's timer, and the hold paths into it over 70 ps.
set eco_clock_delays {{^u_loop\.u_cordic\.y\\\[19\\\]} BUFx4_ASAP7_75t_R}
