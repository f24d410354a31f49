# OUTLINE
# The outline follows from the arrangement: two SRAM columns with their
# channel and the routing column in the west, the 2 x 2 tile array in the
# centre with margins north and south, and the loop engine in the east.
proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

lassign [site_size $SITE] site_width row_height
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $buffer_sram] sram_width sram_height
lassign [master_size $loop_sram] loop_width loop_height

set core_left $core_margin
set core_bottom $core_margin
set tile_west_x [expr {$core_left + [snap_up [expr {2 * $sram_width + $sram_channel + $replay_column}] $site_width]}]
set tile_east_x [expr {$tile_west_x + [snap_up [expr {$tile_width + $tile_channel_vertical}] $site_width]}]
set tile_south_y [expr {$core_bottom + [snap_up $margin_south $row_height]}]
set channel_bottom [expr {$tile_south_y + $tile_height}]
set tile_north_y [expr {$core_bottom + [snap [expr {$channel_bottom + $tile_channel_horizontal - $core_bottom}] $row_height]}]
set least_core_right [expr {$core_left + [snap_up [expr {$tile_east_x + $tile_width + $east_width - $core_left}] $site_width]}]
set core_top [expr {$core_bottom + [snap_up [expr {$tile_north_y + $tile_height + $margin_north - $core_bottom}] $row_height]}]

# The loop SRAM is flush with the core top and its M4 pins must lie on
# tracks, so the core grows by whole rows until they do.
# The die is 2:1, so the east region takes the width that the height leaves.
for {set added_rows 0} {1} {incr added_rows} {
    set die_height [expr {$core_top + $core_margin}]
    set die_width [snap [expr {$aspect_ratio * $die_height}] $site_width]
    if {$die_width < $least_core_right + $core_margin} {
        error "the arrangement needs a die wider than $aspect_ratio times its height"
    }
    set core_right [expr {$die_width - $core_margin}]
    initialize_floorplan -site $SITE \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_left $core_bottom $core_right $core_top]
    source $TRACKS_TCL

    lassign [pin_track_shift $loop_sram R0 0 [expr {$core_top - $loop_height}]] dx dy
    if {$dy == 0} {
        break
    }
    if {$added_rows == 8} {
        error "no core height near [expr {$core_top - $core_bottom}] um puts the pins of the loop SRAM on tracks"
    }
    set core_top [expr {$core_top + $row_height}]
}

# The tiles' pins and the buffer SRAMs' pins must lie on tracks too: each
# macro moves by less than half a track pitch.
foreach name {tile_west_x tile_east_x} {
    lassign [pin_track_shift $tile_master R0 [set $name] 0] dx dy
    set $name [on_grid [expr {[set $name] + $dx}]]
}

set outline_report [open $report_dir/1_floorplan_outline.rpt w]
puts $outline_report [format "tile            %9.3f x %.3f um" $tile_width $tile_height]
puts $outline_report [format "tile channels   %9.3f um across, %.3f um along" \
    [expr {$tile_east_x - $tile_west_x - $tile_width}] [expr {$tile_north_y - $channel_bottom}]]
puts $outline_report [format "core            %9.3f x %.3f um" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $outline_report [format "die             %9.3f x %.3f um" $die_width $die_height]
close $outline_report
puts [exec cat $report_dir/1_floorplan_outline.rpt]

# TILES
# The north tiles stand upright and the south tiles mirrored, so that the
# replay and clock pins of all four face the horizontal channel.
lassign [macros_of $tile_master] tile0 tile1 tile2 tile3
foreach {inst x y orientation} [list \
        $tile0 $tile_west_x $tile_north_y R0 \
        $tile1 $tile_east_x $tile_north_y R0 \
        $tile2 $tile_west_x $tile_south_y MX \
        $tile3 $tile_east_x $tile_south_y MX] {
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [on_grid $x] [on_grid $y]]
}

# SAMPLE BUFFER
# Two columns with their pin edges facing across the SRAM channel. The gap
# between the two SRAMs of each column lines up with the horizontal tile
# channel, so that the replay bus leaves the channel over no macro.
set column_east_x [on_grid [expr {$core_left + $sram_width + $sram_channel}]]
set sram_south_y [on_grid [expr {$channel_bottom - $sram_height}]]
set sram_north_y [on_grid $tile_north_y]
foreach name {sram_south_y sram_north_y} {
    lassign [pin_track_shift $buffer_sram R0 0 [set $name]] dx dy
    set $name [on_grid [expr {[set $name] + $dy}]]
}
if {$sram_south_y < $core_bottom || $sram_north_y + $sram_height > $core_top} {
    error "the buffer SRAMs overrun the core"
}
lassign [macros_of $buffer_sram] bank0 bank1 bank2 bank3
foreach {inst x y orientation} [list \
        $bank0 $core_left $sram_north_y MY \
        $bank1 $column_east_x $sram_north_y R0 \
        $bank2 $core_left $sram_south_y MY \
        $bank3 $column_east_x $sram_south_y R0] {
    place_macro -macro_name [$inst getName] -orientation $orientation -exact -location [list $x $y]
}

# LOOP ENGINE
set loop [lindex [macros_of $loop_sram] 0]
place_macro -macro_name [$loop getName] -orientation R0 -exact \
    -location [list [on_grid [expr {$core_right - $loop_width}]] [on_grid [expr {$core_top - $loop_height}]]]

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# TAPS
# The kit's tap cell also serves as end cap, so even a short row piece beside
# a macro has a tap at each end.
tapcell -distance $tap_distance -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# VERTICAL CHANNEL
# The channel between the tile columns carries only the clock trunk. Its row
# pieces beside the tiles are removed with their end caps, so it holds no
# cells.
set odb_block [ord::get_db_block]
set dbu [$odb_block getDbUnitsPerMicron]
set channel_west [expr {$tile_west_x + $tile_width}]
set channel_rows {}
foreach row [$odb_block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($channel_west * $dbu) && [$box xMax] <= round($tile_east_x * $dbu)} {
        lappend channel_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbRow_destroy $row
    }
}
foreach inst [$odb_block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    foreach row $channel_rows {
        lassign $row x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            odb::dbInst_destroy $inst
            break
        }
    }
}

# REGIONS
# The replay bus register stays in the routing column and the bank logic in
# the SRAM channel. Placement assigns the cells, since the scan stage
# rebuilds every flop.
foreach {name x1 x2} [list \
        replay_column [expr {$column_east_x + $sram_width}] $tile_west_x \
        sram_channel [expr {$core_left + $sram_width}] $column_east_x] {
    set region [odb::dbRegion_create $odb_block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($sram_south_y * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round(($sram_north_y + $sram_height) * $dbu)}]
}

# CHANNEL MOUTH
# The replay bus turns from the routing column into the horizontal channel at
# its west end, where global routing ran short of tracks with cells placed in
# the way. Placement keeps cells out of 4 um on either side of that corner.
# The blockage is soft because the rows' end caps lie inside it.
set mouth [odb::dbBlockage_create $odb_block [expr {round(($tile_west_x - 4.0) * $dbu)}] \
    [expr {round($channel_bottom * $dbu)}] [expr {round(($tile_west_x + 4.0) * $dbu)}] \
    [expr {round($tile_north_y * $dbu)}]]
$mouth setSoft

# PINS
# The ports keep the places of release 1.2.1, so that chip integration takes
# new views but no new floorplan. ports.txt lists each port's layer and
# rectangle, from that release's LEF, and the supply pins come from the
# grid. The groups were first placed there by
# the pin placer: samples and ring on the west edge north and south of the
# SRAMs, aid and measurements on the east edge, clock, reset and test on the
# south edge with the clock under the vertical channel.
set port_file [open $flow_dir/l2c_corr/ports.txt]
set port_count 0
foreach line [split [read $port_file] \n] {
    if {[string match #* $line] || [string match outline* $line] || $line eq ""} {
        continue
    }
    lassign $line order name direction layer x1 y1 x2 y2
    if {$layer eq $core_pin_layer} {
        continue
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr port_count
}
close $port_file
if {$port_count != [llength [$odb_block getBTerms]]} {
    error "ports.txt places $port_count of [llength [$odb_block getBTerms]] ports"
}
