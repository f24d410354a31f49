# ROUTE STAGE TIMING REPAIR
# On global routes the router sizes every cell together, for slack and area,
# which at the top resized 11,222 cells and added 9,714 buffers to mend six
# endpoints 17 ps short. Setup repair here changes the cells of failing paths
# alone. The clock-tree stage keeps the full repair, which closes the tree's
# first misses of over 100 ps.
proc repair_route_timing {setup_margin hold_margin} {
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -few_cells
}
