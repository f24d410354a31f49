# ECO TIMING REPAIR
# The router's own options for the two repair steps of the ECO stage. Setup
# repair moves no cell and places nothing again, and hold repair pads only
# the ends that miss the margin. The router names the sizing move "size".
proc eco_repair_setup {margin moves} {
    repair_timing -setup -setup_margin $margin -sequence [string map {sizeup size} $moves] -skip_size_down \
        -skip_pin_swap -skip_gate_cloning -skip_last_gasp -skip_placing_again
}

proc eco_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# ROUTE STAGE TIMING REPAIR
# On global routes the router sizes every cell together, for slack and area,
# which at the top resized 11,222 cells and added 9,714 buffers to mend six
# endpoints 17 ps short. Setup repair here changes the cells of failing paths
# alone. The clock-tree stage keeps the full repair, which closes the tree's
# first misses of over 100 ps.
proc repair_route_timing {setup_margin hold_margin} {
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -few_cells
}
