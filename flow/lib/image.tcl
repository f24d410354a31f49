source [file join [file dirname [info script]] common.tcl]

set stage [setting FLOW_STAGE 3_place]
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
if {$block eq "l2c_corr"} {
    read_lef $tile_views/corr_tile.lef
}
set image_dir [setting FLOW_IMAGE_DIR $pnr_dir]
read_def $image_dir/$stage.def

# Supply nets hidden, so that the cells show
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $image_dir/reports/$stage.png
