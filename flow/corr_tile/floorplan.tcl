# OUTLINE
# Flops count at the size of the scan flops that replace them after the
# floorplan, because the utilization is that of the full-scan tile.
set odb_block [ord::get_db_block]
set dbu [$odb_block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$odb_block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign [site_size $SITE] site_width row_height
# The aspect ratio is that of the die. With a margin m on every side the core
# area A gives the die height H from r H^2 - 2m(r+1) H + 4m^2 - A = 0.
if {$die_size eq ""} {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set margin_term [expr {2 * $core_margin * ($aspect_ratio + 1)}]
    set root [expr {sqrt($margin_term ** 2 - 4 * $aspect_ratio * (4 * $core_margin ** 2 - $core_area))}]
    set die_height [expr {($margin_term + $root) / (2 * $aspect_ratio)}]
    set core_height [snap [expr {$die_height - 2 * $core_margin}] $row_height]
} else {
    lassign $die_size die_width die_height
    set core_height [expr {$die_height - 2 * $core_margin}]
}

# The north SRAMs are flush with the core top and their M4 pins must lie on
# tracks, so the core grows by whole rows until they do. The width follows
# the height.
for {set added_rows 0} {1} {incr added_rows} {
    set core_top [expr {$core_margin + $core_height}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    if {$die_size eq ""} {
        set die_width [snap [expr {$aspect_ratio * $die_height}] $site_width]
    }
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_right [expr {$core_margin + $core_width}]
    initialize_floorplan -site $SITE \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin $core_right $core_top]
    source $TRACKS_TCL

    set off_track 0
    foreach {master orientation} [list $bin_sram R0 $context_sram MY] {
        lassign [master_size $master] width height
        lassign [pin_track_shift $master $orientation 0 [expr {$core_top - $height}]] dx dy
        if {$dy != 0} {
            set off_track 1
        }
    }
    if {!$off_track} {
        break
    }
    if {$die_size ne "" || $added_rows == 8} {
        error "no core height near $core_height um puts the pins of the north SRAMs on tracks"
    }
    set core_height [expr {$core_height + $row_height}]
}

set outline_report [open $report_dir/1_floorplan_outline.rpt w]
puts $outline_report [format "standard cells  %9.1f um2" $cell_area]
puts $outline_report [format "macros          %9.1f um2" $macro_area]
puts $outline_report [format "core            %9.3f x %.3f um" $core_width $core_height]
puts $outline_report [format "die             %9.3f x %.3f um" $die_width $die_height]
puts $outline_report [format "utilization     %9.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline_report
puts [exec cat $report_dir/1_floorplan_outline.rpt]

# MACROS
# The bin SRAMs stand in a column on the east edge and the context SRAM in the
# north-west corner, each flush with the core edge and with its pin edge
# turned to the logic.
lassign [master_size $bin_sram] bin_width bin_height
lassign [master_size $context_sram] context_width context_height
if {2 * $bin_height > $core_height} {
    error "the two $bin_sram do not fit one above the other in a core $core_height um high"
}

set bin_x [on_grid [expr {$core_right - $bin_width}]]
lassign [macros_of $bin_sram] bin_north bin_south
place_macro -macro_name [$bin_north getName] -orientation R0 -exact \
    -location [list $bin_x [on_grid [expr {$core_top - $bin_height}]]]
lassign [pin_track_shift $bin_sram R0 $bin_x $core_margin up] dx dy
place_macro -macro_name [$bin_south getName] -orientation R0 -exact \
    -location [list $bin_x [on_grid [expr {$core_margin + $dy}]]]

set context [lindex [macros_of $context_sram] 0]
set context_y [on_grid [expr {$core_top - $context_height}]]
place_macro -macro_name [$context getName] -orientation MY -exact \
    -location [list $core_margin $context_y]

foreach inst [concat [macros_of $bin_sram] [macros_of $context_sram]] {
    $inst setPlacementStatus FIRM
}

# TAPS
# The kit's tap cell also serves as end cap, so even a short row piece beside
# a macro has a tap at each end.
tapcell -distance $tap_distance -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Replay at the west end of the south edge, the clock in its middle, reset and
# scan east of the clock, commands and events on the north edge beside the bin
# SRAM column. Each interface keeps its bit order.
set clock_x [on_grid [expr {$die_width / 2}]]
place_pin -pin_name clk_core -layer $pin_layer_horizontal_edge \
    -location [list $clock_x 0] -force_to_die_boundary

set replay [concat [ports_matching rpl_addr* rpl_req] [ports_matching rpl_frame rpl_valid rpl_stale] \
    [ports_matching rpl_wptr*] [ports_matching rpl_data*]]
set control [concat [ports_matching rst_core_n scan_en test_mode] [ports_matching scan_in*] \
    [ports_matching scan_out*]]
set commands [ports_matching cmd_*]
set events [ports_matching evt_*]

set pin_pitch [expr {$pin_spacing_tracks * [[[ord::get_db_tech] findLayer $pin_layer_horizontal_edge] getPitch] / double($dbu)}]
set replay_end [expr {$clock_x - 1.0}]
set control_start [expr {$clock_x + $control_pins_gap}]
set control_end [expr {$bin_x - $macro_halo}]
set command_end [expr {$bin_x - $command_pins_gap}]
set command_start [expr {$command_end - 1.5 * [llength [concat $commands $events]] * $pin_pitch}]
if {[llength $replay] * $pin_pitch > $replay_end - $replay_pins_start} {
    error "[llength $replay] replay pins need more than [expr {$replay_end - $replay_pins_start}] um"
}

set_io_pin_constraint -pin_names $replay -region bottom:$replay_pins_start-$replay_end
set_io_pin_constraint -pin_names $control -region bottom:$control_start-$control_end
set_io_pin_constraint -pin_names [concat $commands $events] -region top:$command_start-$command_end
foreach group [list $replay $control $commands $events] {
    set_io_pin_constraint -pin_names $group -group -order
}
place_pins -hor_layers $pin_layer_vertical_edge -ver_layers $pin_layer_horizontal_edge \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance $core_margin
