# CLOCK WIRES
# The platform's clock wire values (51 ohm/um) are far above those of M5,
# which carries the trees.
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The SRAM and tile clock pins leave clk_core while the register trees are
# built. The SRAMs join the register tree afterwards, and the tiles get a
# trunk of their own.
set odb_block [ord::get_db_block]
set dbu [$odb_block getDbUnitsPerMicron]
set clock_port [$odb_block findBTerm clk_core]
set clock_net [$clock_port getNet]
set sram_clock_pins {}
foreach inst [concat [macros_of $buffer_sram] [macros_of $loop_sram]] {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
}
set tiles [macros_of $tile_master]
foreach inst $tiles {
    [$inst findITerm clk_core] disconnect
}

# REGIONS
# The regions held the bank logic and the replay register during placement.
# The tree builder keeps all cells outside their groups out of them, which
# put the leaf buffers of the SRAM channel tens of um from their registers, so
# the regions go before the tree is built. The placed cells stay put.
foreach group [$odb_block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$odb_block getRegions] {
    odb::dbRegion_destroy $region
}

# REGISTER TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set register_root [get_full_name [lindex [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] 0]]
hang_on_register_tree $clock_net $sram_clock_pins $sram_clock_buffer

# TILE TRUNK
# The trunk rises from a buffer in the south margin above clk_core through the
# vertical tile channel, which has no rows, to a buffer where it meets the
# horizontal channel. From there equal branches run west and east along the
# channel to a buffer between the clock pins of each pair of tiles.
proc clock_buffer {name x y input_net} {
    global trunk_buffer
    set odb_block [ord::get_db_block]
    set dbu [$odb_block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $odb_block [[ord::get_db] findMaster $trunk_buffer] clkbuf_$name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $odb_block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

set port_box [$clock_port getBBox]
set clock_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
lassign $tiles north_west north_east south_west south_east
set channel_y [expr {([[$south_west getBBox] yMax] + [[$north_west getBBox] yMin]) / 2.0 / $dbu}]
set trunk_net [clock_buffer trunk_root $clock_x [expr {$core_margin + 2.0}] $clock_net]
set branch_net [clock_buffer trunk_branch $clock_x $channel_y $trunk_net]
foreach {side north south} [list west $north_west $south_west east $north_east $south_east] {
    lassign [[$north findITerm clk_core] getAvgXY] found pin_x pin_y
    set tile_net [clock_buffer tiles_$side [expr {double($pin_x) / $dbu}] $channel_y $branch_net]
    foreach inst [list $north $south] {
        [$inst findITerm clk_core] connect $tile_net
    }
}
global_connect

# BALANCE
# Text between two marks, the first searched from a place in the text
proc text_after {text from first last} {
    set start [expr {[string first $first $text $from] + [string length $first]}]
    return [string range $text $start [expr {[string first $last $text $start] - 1}]]
}

# Tree delay of the tile's slow view at a clock slew, midway between early and
# late
proc tile_tree_delay {slew} {
    global tile_views
    set file [open $tile_views/corr_tile_ss.lib]
    set text [read $file]
    close $file
    set total 0.0
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
        set template [text_after $text $at "cell_rise(" ")"]
        set delays [split [text_after $text $at "values(\"" "\""] ,]
        set slews [split [text_after $text [string first "lu_table_template($template)" $text] "index_1(\"" "\""] ,]
        set delay [lindex $delays end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            if {$slew <= [lindex $slews $i]} {
                set low [lindex $slews [expr {$i - 1}]]
                set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
                set delay [expr {[lindex $delays [expr {$i - 1}]] * (1 - $share) + [lindex $delays $i] * $share}]
                break
            }
        }
        set total [expr {$total + $delay}]
    }
    return [expr {$total / 2}]
}

# Mean arrival at the tile's registers at the slow corner
proc tile_arrival {pin_name} {
    set pin [get_pins $pin_name]
    with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
    regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
    with_output_to_variable text {report_slews -corner ss -digits 3 $pin}
    regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew
    return [expr {($early + $late) / 2 + [tile_tree_delay $slew]}]
}

# Delay cells go ahead of the trunk or of the register tree until the tiles'
# registers come to the mean of the top's registers at the slow corner, or
# one cell past it.
set ::clock_tree_built 1
set tile_pin [get_full_name [get_pins -of_objects [get_cells [[lindex $tiles 0] getName]] -filter "name == clk_core"]]
set last_gap ""
for {set step 0} {$step < $max_delay_cells} {incr step} {
    estimate_parasitics -placement
    set registers [mean_clock_arrival clk_core ss]
    set tiles_at [tile_arrival $tile_pin]
    set gap [expr {$tiles_at - $registers}]
    puts [format "balance: top registers %.1f ps, tile registers %.1f ps" $registers $tiles_at]
    if {abs($gap) <= $balance_tolerance || ($last_gap ne "" && $gap * $last_gap < 0)} {
        break
    }
    set late_pin [expr {$gap < 0 ? "clkbuf_trunk_root/A" : $register_root}]
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $late_pin] \
        -location [list $clock_x $core_margin] -buffer_name clkdly -net_name clknet_dly
    set last_gap $gap
}
