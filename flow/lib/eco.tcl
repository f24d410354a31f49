source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/reports.tcl
source [setting FLOW_ECO_SETTINGS $flow_dir/$block/eco.tcl]

set eco_dir [setting FLOW_ECO_DIR $block_dir/eco]
set report_dir $eco_dir/reports
file mkdir $report_dir $eco_dir/logs

read_views $timing_corners
read_db [setting FLOW_ECO_START]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $DONT_USE
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set odb_block [ord::get_db_block]
set start_cells {}
foreach inst [$odb_block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}

# Cells of the start that are no longer where they were, or of their master
proc moved_start_cells {} {
    global start_cells
    set odb_block [ord::get_db_block]
    set moved {}
    dict for {name place} $start_cells {
        set inst [$odb_block findInst $name]
        if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
            lappend moved $name
        }
    }
    return $moved
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}


proc drc_nets {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        dict set nets $name 1
    }
    return [list [regexp -all {violation type} $text] [dict keys $nets]]
}

# Nets whose pins changed lose their wires and are routed again. Nets left
# with violations are routed again from scratch, at most twice.
proc route_again {names} {
    global report_dir
    set odb_block [ord::get_db_block]
    set rerouted 0
    foreach name $names {
        set net [$odb_block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $rerouted nets to route again"
    global_route -end_incremental

    if {[check_antennas -report_file $report_dir/7_eco_antennas.rpt] > 0} {
        repair_antennas -jumper_only
    }
    detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1

    lassign [drc_nets $report_dir/7_eco_drc.rpt] markers nets
    for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
        puts "router violations: $markers, on [llength $nets] nets routed again"
        foreach name $nets {
            set net [$odb_block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
        lassign [drc_nets $report_dir/7_eco_drc.rpt] markers nets
    }
    puts "router violations: $markers"
    return $rerouted
}

# FUNCTIONAL PATCH
if {[info exists eco_changed]} {
    # CONES
    # The registers of the start go to the cone script, which compares them with
    # the new synthesis and writes the cells, registers and connections to make.
    set register_file $eco_dir/start_registers.txt
    set file [open $register_file w]
    foreach inst [$odb_block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            puts $file "[$inst getName] [$master getName]"
        }
    }
    close $file

    set lefs [concat $CELL_LEFS $MACRO_LEFS $tile_views/corr_tile.lef]
    set cone_command [list [setting PYTHON python3] $flow_dir/../scripts/eco_cones.py \
        --netlist [setting FLOW_ECO_NETLIST] --top $block --registers $register_file \
        --prefix $eco_prefix --out $eco_dir/patch.tcl]
    foreach lef $lefs {
        lappend cone_command --lef $lef
    }
    foreach pattern $eco_changed {
        lappend cone_command --changed $pattern
    }
    puts [exec {*}$cone_command]
    source $eco_dir/patch.tcl

    # A net of the patch: a new one, the output of a cell of the start, or a port
    proc patch_net {key} {
        set odb_block [ord::get_db_block]
        lassign [split $key :] kind
        set rest [string range $key [expr {[string length $kind] + 1}] end]
        switch $kind {
            net {
                set net [$odb_block findNet $rest]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $odb_block $rest]
                }
            }
            out {
                set split [string last : $rest]
                set iterm [[find_inst [string range $rest 0 [expr {$split - 1}]]] \
                    findITerm [string range $rest [expr {$split + 1}] end]]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $odb_block "[$odb_block getName]_[string map {/ _ . _} $rest]"]
                    $iterm connect $net
                }
            }
            port {
                set net [[$odb_block findBTerm $rest] getNet]
            }
            default {
                error "eco: cannot read the net $key"
            }
        }
        return $net
    }

    # Nets whose pins change lose their wires before routing.
    set touched_nets {}
    proc connect_pin {inst pin key} {
        global touched_nets
        set net [patch_net $key]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        $iterm connect $net
        dict set touched_nets [$net getName] 1
    }

    # The router keeps the start's routes of every net that the patch leaves alone.
    remove_fillers
    global_route -allow_congestion
    global_route -start_incremental

    # NEW CELLS AND REGISTERS
    # Registers of a domain with a chain go in as scan flops; eco.tcl of the
    # block names them and the removed flop whose place in the chain they take.
    set new_cells {}
    foreach entry $eco_cells {
        lassign $entry name master connections
        lappend new_cells [odb::dbInst_create $odb_block [find_master $master] $name]
    }
    set register_peers {}
    foreach entry $eco_registers {
        lassign $entry name master connections peers
        foreach {pattern scan_master} $eco_scan_masters {
            if {[string match $pattern $name]} {
                set master $scan_master
            }
        }
        lappend new_cells [odb::dbInst_create $odb_block [find_master $master] $name]
        dict set register_peers $name $peers
    }
    foreach entry [concat $eco_cells $eco_registers] {
        lassign $entry name master connections
        set inst [find_inst $name]
        foreach {pin key} $connections {
            connect_pin $inst $pin $key
        }
    }

    # CHANGED REGISTERS
    set dead_candidates {}
    foreach entry $eco_rewire {
        lassign $entry name pin key
        set iterm [[find_inst $name] findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        lappend dead_candidates $old
        connect_pin [find_inst $name] $pin $key
    }

    # DEAD LOGIC
    # Gates that no longer drive anything go, and with them the inputs that
    # only they read, back to the registers.
    set removed_cells {}
    proc net_has_loads {net} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return 1
            }
        }
        return 0
    }

    proc sweep {nets} {
        global removed_cells
        set odb_block [ord::get_db_block]
        set names {}
        foreach net $nets {
            lappend names [$net getName]
        }
        while {[llength $names]} {
            set names [lassign $names name]
            set net [$odb_block findNet $name]
            if {$net eq "NULL" || [net_has_loads $net]} {
                continue
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
                continue
            }
            set outputs_dead 1
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_loads [$iterm getNet]]} {
                    set outputs_dead 0
                }
            }
            if {!$outputs_dead} {
                continue
            }
            set inputs {}
            set outputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    lappend inputs [[$iterm getNet] getName]
                } else {
                    lappend outputs [$iterm getNet]
                }
            }
            lappend removed_cells [$driver getName]
            odb::dbInst_destroy $driver
            foreach output $outputs {
                if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                    odb::dbNet_destroy $output
                }
            }
            lappend names {*}$inputs
        }
    }
    sweep $dead_candidates

    # A scan path goes on through buffers, inverters and scan inputs only.
    proc scan_only {net} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] ne "SI"} {
                    return 0
                }
            } elseif {[llength [$inst getITerms]] <= 4 && [$inst getFirstOutput] ne "NULL"} {
                if {![scan_only [[$inst getFirstOutput] getNet]]} {
                    return 0
                }
            } else {
                return 0
            }
        }
        return 1
    }

    # REMOVED REGISTERS
    # Their data and clock inputs go first, so that the logic and the clock
    # buffers which fed only them are swept and their outputs are left to the
    # scan path. Each then leaves its chain: what followed it takes its scan
    # input, or the new scan flops that eco.tcl names take its place.
    set inputs {}
    foreach name $eco_removed {
        foreach iterm [[find_inst $name] getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ni {SE SI} && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
                $iterm disconnect
            }
        }
    }
    sweep $inputs

    foreach name $eco_removed {
        set inst [find_inst $name]
        set output [[$inst getFirstOutput] getNet]
        if {![scan_only $output]} {
            error "eco: $name still drives logic once its readers are gone"
        }
        set through [[$inst findITerm SI] getNet]
        set scan_enable [[$inst findITerm SE] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        lappend removed_cells $name
        odb::dbInst_destroy $inst

        foreach {removed pattern} $eco_scan_places {
            if {$removed ne $name} {
                continue
            }
            foreach new [lsort -dictionary [dict keys $register_peers $pattern]] {
                set flop [find_inst $new]
                [$flop findITerm SI] connect $through
                [$flop findITerm SE] connect $scan_enable
                dict set touched_nets [$through getName] 1
                dict set touched_nets [$scan_enable getName] 1
                set through [[$flop getFirstOutput] getNet]
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $through
        }
        dict set touched_nets [$through getName] 1
        if {[llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    foreach net [dict keys $touched_nets] {
        if {[$odb_block findNet $net] eq "NULL"} {
            dict unset touched_nets $net
        }
    }

    # PLACEMENT
    # A new cell starts at the mean of the cells that it connects to, and only
    # new cells move when the placement is made legal.
    proc pin_location {iterm} {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "NONE"} {
            return {}
        }
        lassign [$inst getLocation] x y
        return [list $x $y]
    }

    proc place_near_neighbours {insts} {
        set pending $insts
        for {set pass 0} {$pass < 8 && [llength $pending]} {incr pass} {
            set waiting {}
            foreach inst $pending {
                set points {}
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                        continue
                    }
                    foreach other [$net getITerms] {
                        if {[$other getInst] ne $inst} {
                            set point [pin_location $other]
                            if {[llength $point]} {
                                lappend points $point
                            }
                        }
                    }
                    foreach bterm [$net getBTerms] {
                        lassign [$bterm getFirstPinLocation] found x y
                        if {$found} {
                            lappend points [list $x $y]
                        }
                    }
                }
                if {[llength $points] == 0} {
                    lappend waiting $inst
                    continue
                }
                set sum_x 0
                set sum_y 0
                foreach point $points {
                    set sum_x [expr {$sum_x + [lindex $point 0]}]
                    set sum_y [expr {$sum_y + [lindex $point 1]}]
                }
                $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
                $inst setPlacementStatus PLACED
            }
            set pending $waiting
        }
        if {[llength $pending]} {
            error "eco: no place found for [llength $pending] new cells"
        }
    }

    # New cells keep free sites beside them for their pins' wires.
    proc legalize_new {} {
        global start_cells eco_padding
        set locked {}
        set new {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[dict exists $start_cells [$inst getName]]} {
                if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
                    lappend locked [list $inst [$inst getPlacementStatus]]
                    $inst setPlacementStatus LOCKED
                }
            } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
                lappend new [sta::db_inst_to_sta $inst]
            }
        }
        set_placement_padding -instances $new -left $eco_padding -right $eco_padding
        detailed_placement
        foreach entry $locked {
            lassign $entry inst status
            $inst setPlacementStatus $status
        }
    }

    # Registers that eco.tcl places near registers of the start go there first.
    foreach {pattern near} $eco_near {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach inst [$odb_block getInsts] {
            if {[string match $near [$inst getName]] && [dict exists $start_cells [$inst getName]]} {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count == 0} {
            error "eco: no cell of the start matches $near"
        }
        foreach inst $new_cells {
            if {[string match $pattern [$inst getName]]} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $inst setPlacementStatus PLACED
            }
        }
    }
    set unplaced {}
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] eq "NONE"} {
            lappend unplaced $inst
        }
    }
    place_near_neighbours $unplaced

    # CLOCKS
    # New registers of one clock get leaves of their own, a buffer for at most
    # eco_leaf_sinks of them at their centre. Each such buffer is a copy of the
    # nearest leaf buffer of a register of the start that shares the new
    # register's clock in the new synthesis, and hangs on the same net, so that
    # its arrival is that of its neighbours and no leaf of the start changes.
    legalize_new
    set groups {}
    dict for {name peers} $register_peers {
        set inst [find_inst $name]
        lassign [$inst getLocation] x y
        set best {}
        foreach peer [lsort -unique $peers] {
            set leaf [[[find_inst $peer] findITerm CLK] getNet]
            lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance [[$leaf getFirstOutput] getInst]]
            }
        }
        set clock [[[[lindex $best 1] findITerm A] getNet] getName]
        dict lappend groups $clock [list $inst [lindex $best 1]]
    }

    set leaf_count 0
    dict for {clock members} $groups {
        for {set first 0} {$first < [llength $members]} {incr first $eco_leaf_sinks} {
            set group [lrange $members $first [expr {$first + $eco_leaf_sinks - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign [[lindex $member 0] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set model [lindex $group 0 1]
            set buffer [odb::dbInst_create $odb_block [$model getMaster] ${eco_prefix}_clkbuf_$leaf_count]
            set leaf [odb::dbNet_create $odb_block ${eco_prefix}_clknet_$leaf_count]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect [$odb_block findNet $clock]
            [$buffer getFirstOutput] connect $leaf
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            foreach member $group {
                [[lindex $member 0] findITerm CLK] connect $leaf
            }
            lappend new_cells $buffer
            dict set touched_nets $clock 1
            dict set touched_nets [$leaf getName] 1
            puts "eco: [llength $group] registers on [$leaf getName], fed from $clock like [$model getName]"
            incr leaf_count
        }
    }
    global_connect
    legalize_new

    # PORT TREES
    # A new cell that reads an input port takes the net of the port's buffer tree
    # whose driver is nearest, as the cells of the start do.
    proc port_tree {bterm} {
        set nets [list [$bterm getNet]]
        set tree {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                lassign [$bterm getFirstPinLocation] found x y
            } else {
                lassign [[$driver getInst] getLocation] x y
            }
            lappend tree [list $net $x $y]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend nets [[$inst getFirstOutput] getNet]
                }
            }
        }
        return $tree
    }

    set new_names {}
    foreach inst $new_cells {
        dict set new_names [$inst getName] 1
    }
    foreach bterm [$odb_block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set tree [port_tree $bterm]
        foreach entry $tree {
            foreach iterm [[lindex $entry 0] getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![dict exists $new_names [$inst getName]]} {
                    continue
                }
                lassign [$inst getLocation] x y
                set best {}
                foreach candidate $tree {
                    lassign $candidate net net_x net_y
                    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
                    if {![llength $best] || $distance < [lindex $best 0]} {
                        set best [list $distance $net]
                    }
                }
                set net [lindex $best 1]
                if {$net ne [$iterm getNet]} {
                    $iterm disconnect
                    $iterm connect $net
                    dict set touched_nets [$net getName] 1
                }
            }
        }
    }

    # TIMING REPAIR
    # Only the patch may change: the cells of the start and their nets are held.
    # The test ports are freed of their case analysis for the design repair, so
    # that the new cells which read them get buffers too.
    estimate_parasitics -placement
    set held {}
    foreach inst [$odb_block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$odb_block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]]
                && ![string match ${eco_prefix}_* [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design
    set_case_analysis 0 $test_ports
    repair_timing -setup_margin 0 -hold_margin $hold_margin
    foreach object $held {
        $object setDoNotTouch 0
    }

    # Repair can shift a held cell by a site to make room for a resized one. Such
    # cells go back, and the new cells are made legal around them.
    foreach name [moved_start_cells] {
        lassign [dict get $start_cells $name] x y orient master
        set inst [find_inst $name]
        if {[[$inst getMaster] getName] ne $master} {
            error "eco: repair changed $name of the start to [[$inst getMaster] getName]"
        }
        $inst setLocation $x $y
        $inst setOrient $orient
        puts "eco: $name of the start put back"
    }
    legalize_new
    check_placement -verbose

    set timing [open $report_dir/7_eco_placed_timing.rpt w]
    foreach corner {ss ff} {
        foreach side {max min} {
            puts $timing [corner_slack $corner $side]
        }
    }
    close $timing
    puts [exec cat $report_dir/7_eco_placed_timing.rpt]

    # ROUTING
    # Nets whose pins changed lose their wires and are routed again.
    foreach inst [$odb_block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    dict set touched_nets [[$iterm getNet] getName] 1
                }
            }
        }
    }
    set rerouted [route_again [dict keys $touched_nets]]

    # FILL
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # Every cell of the start must still stand where it stood.
    set moved [moved_start_cells]
    if {[llength $moved]} {
        error "eco: [llength $moved] cells of the start moved or changed, first [lindex $moved 0]"
    }

    set file [open $report_dir/7_eco_changes.rpt w]
    puts $file "new cells [llength $new_cells], of which registers [dict size $register_peers]"
    puts $file "removed cells [llength $removed_cells]"
    foreach name $removed_cells {
        puts $file "  removed $name"
    }
    puts $file "nets routed again $rerouted"
    close $file
    puts [exec head -3 $report_dir/7_eco_changes.rpt]
} else {
    # TIMING REPAIR
    # Setup at SS and hold at FF are repaired on the extracted wires of the
    # routed layout, on the failing paths only. Cells may grow, take the LVT
    # twin of their function, or gain or lose a buffer; the logic, the clock
    # tree and every other cell stay. A round that leaves setup failing is
    # followed by another on the new wires, up to eco_rounds.
    set_extraction_rules_file [setting FLOW_RCX_RULES]
    set rerouted_nets {}
    set resized {}
    set removed {}
    set added_cells {}
    set moves {}

    # The name of a cell's function and size, without its threshold voltage
    proc vt_family {master_name} {
        regsub {_[RL]$} $master_name {} family
        return $family
    }

    proc cell_nets {inst} {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        return $nets
    }

    # The two repair steps; a hook of the tools may give them the router's
    # own options.
    proc eco_repair_setup {margin moves} {
        repair_timing -setup -setup_margin $margin -sequence [join $moves ,] -skip_size_down -skip_pin_swap \
            -skip_gate_cloning -skip_last_gasp
    }

    proc eco_repair_hold {margin} {
        repair_timing -hold -hold_margin $margin
    }

    if {[setting FLOW_REPAIR_HOOK] ne ""} {
        source [setting FLOW_REPAIR_HOOK]
    }

    proc timing_report {name} {
        global report_dir
        set file [open $report_dir/$name.rpt w]
        foreach corner {ss ff} {
            foreach side {max min} {
                puts $file [corner_slack $corner $side]
            }
        }
        close $file
        puts [exec cat $report_dir/$name.rpt]
    }

    # Leakage at TT and SS, which the swaps to LVT raise
    proc leakage_report {name} {
        global report_dir
        set file [open $report_dir/$name.rpt w]
        foreach corner {tt ss} {
            puts $file "corner $corner"
            with_output_to_variable text {report_power -corner $corner -digits 4}
            puts $file $text
        }
        close $file
    }

    remove_fillers
    global_route -allow_congestion
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        if {$round > 1} {
            remove_fillers
        }
        global_route -start_incremental
        read_parasitics $eco_dir/7_eco_round.spef
        if {$round == 1} {
            timing_report 7_eco_start_timing
            leakage_report 7_eco_start_power
            tee -quiet -file $report_dir/7_eco_start_setup_ss.rpt \
                {report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1}
            tee -quiet -file $report_dir/7_eco_start_hold_ff.rpt \
                {report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap fanout} -digits 1}
        }

        # Clock cells that eco.tcl of the block resizes or moves by hand, with
        # its reason there
        set touched {}
        if {$round == 1} {
            foreach {name master} $eco_resize {
                set inst [find_inst $name]
                $inst swapMaster [find_master $master]
                dict set resized $name $master
                lappend touched {*}[cell_nets $inst]
                puts "eco: $name resized to $master"
            }
            # Registers that eco.tcl of the block clocks later for useful skew
            # get a buffer of their own behind their leaf, one for each leaf.
            set skew_count 0
            foreach {pattern master} $eco_clock_delays {
                set leaves {}
                foreach inst [$odb_block getInsts] {
                    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
                        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
                    }
                }
                if {[dict size $leaves] == 0} {
                    error "eco: no register matches $pattern"
                }
                dict for {leaf sinks} $leaves {
                    set buffer [odb::dbInst_create $odb_block [find_master $master] ${eco_prefix}_skewbuf_$skew_count]
                    set net [odb::dbNet_create $odb_block ${eco_prefix}_skewnet_$skew_count]
                    $net setSigType CLOCK
                    [$buffer findITerm A] connect [$odb_block findNet $leaf]
                    [$buffer getFirstOutput] connect $net
                    set sum_x 0
                    set sum_y 0
                    foreach sink $sinks {
                        set clock_pin [$sink findITerm CLK]
                        $clock_pin disconnect
                        $clock_pin connect $net
                        lassign [$sink getLocation] x y
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                    }
                    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
                    $buffer setPlacementStatus PLACED
                    dict set added_cells [$buffer getName] $master
                    lappend touched $leaf [$net getName]
                    puts "eco: [llength $sinks] registers on $leaf clocked later through [$buffer getName]"
                    incr skew_count
                }
            }
            global_connect
            foreach {name net_name} $eco_clock_parents {
                set iterm [[find_inst $name] findITerm A]
                lappend touched [[$iterm getNet] getName] $net_name
                $iterm disconnect
                $iterm connect [$odb_block findNet $net_name]
                puts "eco: $name now fed from $net_name"
            }
        }

        # Nets of every cell before the repair, for the cells that it removes
        set before {}
        foreach inst [$odb_block getInsts] {
            dict set before [$inst getName] [list [[$inst getMaster] getName] [cell_nets $inst]]
        }
        eco_repair_setup $eco_setup_margin $eco_moves
        if {[sta::worst_slack_scene [sta::find_scene ff] min] < $eco_hold_margin} {
            eco_repair_hold $eco_hold_margin
        }

        # Cells that the repair added, removed or gave another master. A twin of
        # another threshold voltage has the same pins, so its wires stay.
        set added {}
        foreach inst [$odb_block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name]} {
                if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
                    lappend added $inst
                    lappend touched {*}[cell_nets $inst]
                }
                continue
            }
            set old [lindex [dict get $before $name] 0]
            set new [[$inst getMaster] getName]
            if {$old ne $new && [dict exists $added_cells $name]} {
                dict set added_cells $name $new
                lappend touched {*}[cell_nets $inst]
            } elseif {$old ne $new} {
                dict set resized $name $new
                if {[vt_family $old] ne [vt_family $new]} {
                    lappend touched {*}[cell_nets $inst]
                }
            }
        }
        dict for {name entry} $before {
            if {[$odb_block findInst $name] eq "NULL"} {
                lassign $entry master nets
                if {[dict exists $added_cells $name]} {
                    dict unset added_cells $name
                } else {
                    dict set removed $name $master
                }
                lappend touched {*}$nets
            }
        }
        foreach inst $added {
            dict set added_cells [$inst getName] [[$inst getMaster] getName]
        }

        # Repair can shift an unchanged cell to make room for a resized one.
        # Such cells go back and are locked while the new and resized ones are
        # made legal around them, and a resized cell that had to move is listed.
        foreach name [moved_start_cells] {
            if {[dict exists $resized $name]} {
                continue
            }
            lassign [dict get $start_cells $name] x y orient
            set inst [find_inst $name]
            $inst setLocation $x $y
            $inst setOrient $orient
            puts "eco: $name of the start put back"
        }
        set locked {}
        foreach inst [$odb_block getInsts] {
            set name [$inst getName]
            if {[dict exists $start_cells $name] && ![dict exists $resized $name]
                    && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
                lappend locked [list $inst [$inst getPlacementStatus]]
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach entry $locked {
            lassign $entry inst status
            $inst setPlacementStatus $status
        }
        dict for {name master} $resized {
            set inst [$odb_block findInst $name]
            if {$inst eq "NULL" || ![dict exists $start_cells $name]} {
                continue
            }
            lassign [dict get $start_cells $name] x y
            if {[list {*}[$inst getLocation]] ne [list $x $y]} {
                dict set moves $name [list $x $y {*}[$inst getLocation]]
                lappend touched {*}[cell_nets $inst]
            }
        }
        check_placement -verbose

        set touched [lsort -unique $touched]
        lappend rerouted_nets {*}$touched
        route_again $touched

        filler_placement $fill_cells
        global_connect
        check_placement -verbose

        read_parasitics $eco_dir/7_eco_round.spef
        timing_report 7_eco_round${round}_timing
        if {[sta::worst_slack_scene [sta::find_scene ss] max] >= 0} {
            break
        }
    }

    # Cells of the start that stand elsewhere now must be resized ones.
    foreach name [moved_start_cells] {
        if {![dict exists $resized $name] && ![dict exists $removed $name]} {
            error "eco: $name of the start moved"
        }
    }

    leakage_report 7_eco_power

    set vt_only 0
    dict for {name master} $resized {
        if {[dict exists $start_cells $name]
                && [vt_family [lindex [dict get $start_cells $name] 3]] eq [vt_family $master]} {
            incr vt_only
        }
    }
    set rerouted [llength [lsort -unique $rerouted_nets]]
    set file [open $report_dir/7_eco_changes.rpt w]
    puts $file "cells resized [dict size $resized] (threshold voltage only $vt_only), added [dict size $added_cells],\
        removed [dict size $removed], moved [dict size $moves]"
    puts $file "nets routed again $rerouted"
    dict for {name master} $resized {
        set from [expr {[dict exists $start_cells $name] ? [lindex [dict get $start_cells $name] 3] : "new"}]
        puts $file "  resized $name $from $master"
    }
    dict for {name master} $added_cells {
        puts $file "  added $name $master"
    }
    dict for {name master} $removed {
        puts $file "  removed $name $master"
    }
    dict for {name place} $moves {
        puts $file "  moved $name from [lrange $place 0 1] to [lrange $place 2 3]"
    }
    close $file
    puts [exec head -2 $report_dir/7_eco_changes.rpt]
}

# SCAN CHAINS
# The chain report of the start, with the top's own chains walked again.
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 && [$inst getFirstOutput] ne "NULL" && ![[$inst getMaster] isSequential]}]
}

# The next flop's scan input, through buffers and inverters
proc next_scan_flop {net} {
    set found {}
    set pending [list $net]
    for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[single_input $inst]} {
                    lappend next [[$inst getFirstOutput] getNet]
                }
            }
        }
        set pending $next
    }
    if {[llength $found] > 1} {
        error "eco: [llength $found] scan inputs follow [$net getName]"
    }
    return [lindex $found 0]
}

proc walk_chain {bit} {
    set flops {}
    set flop [next_scan_flop [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]]
    while {$flop ne ""} {
        lappend flops $flop
        set flop [next_scan_flop [[$flop getFirstOutput] getNet]]
    }
    return $flops
}

set start_report [file join [file dirname [setting FLOW_ECO_START]] reports scan_chains.rpt]
set file [open $start_report]
set rows [split [string trimright [read $file]] \n]
close $file
set report [open $report_dir/scan_chains.rpt w]
puts $report [lindex $rows 0]
foreach row [lrange $rows 1 end] {
    lassign $row bit domain length wire first last
    if {$wire ne "-"} {
        set flops [walk_chain $bit]
        set new_length [llength $flops]
        set first [string map {\\ {}} [[lindex $flops 0] getName]]
        set last [string map {\\ {}} [[lindex $flops end] getName]]
        if {$new_length != $length} {
            puts "eco: chain $bit has $new_length flops, $length before"
        }
        set row [format "%-6s %-9s %6s %9s  %-40s  %s" $bit $domain $new_length $wire $first $last]
    }
    puts $report $row
}
close $report

# OUTPUTS
write_db $eco_dir/7_eco.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

read_parasitics $eco_dir/6_final.spef
corner_reports 7_eco
