source [file join [file dirname [info script]] common.tcl]

set stage [setting FLOW_STAGE 3_place]
set corner [setting FLOW_CORNER]
set view_dir [setting FLOW_VIEW_DIR $block_dir/views]
set pnr_dir [setting FLOW_VIEW_FROM $pnr_dir]
file mkdir $view_dir

# ABSTRACT
if {$corner eq ""} {
    load_stage $stage
    write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
    exit
}

# TIMING VIEW
# One corner a session, so that no other corner's delays leak into the view.
# Behind the clock tree the view carries the tree's delay, which the top's
# tree is balanced against.
load_stage $stage $corner
if {[llength [get_cells -quiet clkbuf_*]]} {
    set ::clock_tree_built 1
}
read_constraints
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
if {[setting FLOW_RCX_RULES] ne "" && [regexp {^[57]_} $stage]} {
    set_extraction_rules_file [setting FLOW_RCX_RULES]
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib
