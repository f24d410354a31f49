# TIMER
# The router's timer takes the inputs of a gate that carry the same signal as
# switching together, which sign-off's timer does not. On one of the tile's
# worst paths that slows an AO32 gate by 11 ps and an AO331 by 4 ps, and the
# path by 15 ps. Each input is timed on its own here, as sign-off does.
set_joint_inputs 0
