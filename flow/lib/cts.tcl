source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/reports.tcl

load_stage 3_place $timing_corners
read_constraints
set_dont_use $DONT_USE
set_routing_layers -signal $routing_layers

# Gives each macro clock pin a buffer of its own, next to the pin and fed from
# the net that feeds the leaf buffer of the nearest register on the ungated
# tree of the net. A macro clock pin loads 25 fF, which would slow the edges
# of a shared leaf.
proc hang_on_register_tree {clock_net pins buffer_name} {
    global clock_gate_cells macro_halo
    set odb_block [ord::get_db_block]
    set ungated [dict create]
    set pending [list $clock_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        dict set ungated $net 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isSequential] || [string match $clock_gate_cells [$master getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }

    set buffer_master [[ord::get_db] findMaster $buffer_name]
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nearest ""
        set nearest_distance 0
        foreach inst [$odb_block getInsts] {
            set master [$inst getMaster]
            if {![$master isSequential] || [$master isBlock] || [string match $clock_gate_cells [$master getName]]} {
                continue
            }
            set net [[$inst findITerm CLK] getNet]
            if {![dict exists $ungated $net]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
            }
        }

        set leaf_buffer [[$nearest getFirstOutput] getInst]
        set index [llength [get_cells -quiet clkbuf_macro_*]]
        set buffer [odb::dbInst_create $odb_block $buffer_master clkbuf_macro_$index]
        set box [[$iterm getInst] getBBox]
        set offset [expr {round(($macro_halo + 1.0) * [$odb_block getDbUnitsPerMicron])}]
        if {2 * $pin_x < [$box xMin] + [$box xMax]} {
            set buffer_x [expr {[$box xMin] - $offset - [$buffer_master getWidth]}]
        } else {
            set buffer_x [expr {[$box xMax] + $offset}]
        }
        $buffer setLocation $buffer_x $pin_y
        $buffer setPlacementStatus PLACED
        set macro_net [odb::dbNet_create $odb_block clknet_macro_$index]
        $macro_net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        [$buffer findITerm Y] connect $macro_net
        $iterm connect $macro_net
        puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName], fed as [$leaf_buffer getName]"
    }
    global_connect
}

# CLOCK TREE
source $flow_dir/$block/clock.tcl

# SCAN CHAINS BY CLOCK LEAF
set chain_order leaf
source $flow_dir/lib/scan_stitch.tcl

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which the
# SDC finds only once the tree is built, so it is read again here. The
# chains were stitched again by clock leaf, so their new wires are repaired
# for slew before timing.
set ::clock_tree_built 1
read_sdc [setting FLOW_SDC constraints/${block}_func.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# PORT BUFFERS
# Every input port is to meet buffers alone, which sign-off asks of each port
# that switches. Placement repair leaves a few on logic, and slew repair
# takes out a buffer that stands alone behind a port (rst_ring_n at the top),
# so the buffers go in after it.
foreach port [all_inputs -no_clocks] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} {
            insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
                -buffer_name port_buffer -net_name port_net
            break
        }
    }
}

repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# DETAILED PLACEMENT
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose

save_stage 4_cts 1

estimate_parasitics -placement
corner_reports 4_cts
