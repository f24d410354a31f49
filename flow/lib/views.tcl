source [file join [file dirname [info script]] common.tcl]

set stage [setting FLOW_STAGE 3_place]
set corner [setting FLOW_CORNER]
set view_dir $block_dir/views
file mkdir $view_dir

# ABSTRACT
if {$corner eq ""} {
    load_stage $stage
    write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
    exit
}

# TIMING VIEW
# One corner a session, so that no other corner's delays leak into the view.
load_stage $stage $corner
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib
