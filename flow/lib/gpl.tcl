source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan
read_constraints
set_dont_use $DONT_USE
set_routing_layers -signal $routing_layers

source $flow_dir/$block/place.tcl

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

save_stage 3_1_gpl 1
