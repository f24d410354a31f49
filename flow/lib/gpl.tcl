source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan
read_constraints
set_dont_use $DONT_USE
set_routing_layers -signal $routing_layers

source $flow_dir/$block/place.tcl

# The timing-driven passes buffer and size for timing while the cells still
# overlap. Kept, that added 6,648 buffers at the top, so only their net
# weights are used, and the later stages repair on legal places.
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding -keep_resize_below_overflow 0

save_stage 3_1_gpl 1
