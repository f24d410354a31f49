# CHAIN PLAN
# Port bits of each level's own chains by clock domain, as the interface
# lists them. A level's other scan ports pass the chains of its macros.
set chain_plan [dict get {
    corr_tile {clk_core {0 11}}
    l2c_corr  {clk_core {48 59} clk_smp {60 60} clk_ring {61 61}}
} $block]

# NET TRACING
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Back through buffers, inverters and clock gates
proc source_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set clock_pin [$inst findITerm CLK]
        set inputs [signal_inputs $inst]
        if {[$master isBlock]} {
            return [list macro [$inst getName]]
        }
        if {[$master isSequential] && ![string match $::clock_gate_cells [$master getName]]} {
            return [list flop $inst]
        }
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [list cell [$inst getName]]
        }
    }
    return [list none ""]
}

proc clock_domain {inst} {
    global domain_cache
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return unclocked
    }
    set net [$clock_pin getNet]
    set key [$net getName]
    if {![info exists domain_cache($key)]} {
        lassign [source_of $net] kind name
        set domain_cache($key) [expr {$kind eq "port" ? $name : "$kind $name"}]
    }
    return $domain_cache($key)
}

# A flop that samples a flop of another clock, or sits in a synchronizer, is
# the first stage of a crossing.
proc first_stage {inst domain} {
    set module [[$inst getModule] getName]
    foreach pattern $::nonscan_modules {
        if {[string match $pattern* $module]} {
            return 1
        }
    }
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    return [expr {$kind eq "flop" && [clock_domain $source] ne $domain}]
}

# PLACEMENT ORDER
proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# Cells left without loads, and their fan-in
proc remove_dead {inst} {
    set input_nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal] && [llength [net_loads $net]]} {
            return
        }
        if {[$iterm isInputSignal]} {
            lappend input_nets $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $input_nets] {
        if {[llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
            set driver [net_driver $net]
            if {$driver ne "NULL"} {
                remove_dead [$driver getInst]
            }
            if {[llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Bands of sqrt(3 * area / points), at least two rows, keep the sum of steps
# near its least. lsort is stable, so the sort by x survives that by band.
# Each point is {x y item}.
proc serpentine {points down} {
    if {![llength $points]} {
        return {}
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0] + 1}]
    set height [expr {[lindex $ys end] - [lindex $ys 0] + 1}]
    set band_height [expr {max($::min_band_height, sqrt(3.0 * $width * $height / [llength $points]))}]

    set keyed {}
    foreach point $points {
        lassign $point x y item
        set band [expr {int(($y - [lindex $ys 0]) / $band_height)}]
        if {$down} {
            set band [expr {-$band}]
        }
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
    }
    set result {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend result [lindex $entry 2]
    }
    return $result
}

proc flop_points {flops} {
    return [lmap flop $flops {concat [center $flop] [list $flop]}]
}

# Nearest flop next, from the point {x y}
proc nearest_path {flops x y} {
    set points [flop_points $flops]
    set path {}
    while {[llength $points]} {
        set best 0
        set best_distance -1
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $points $best] x y flop
        lappend path $flop
        set points [lreplace $points $best $best]
    }
    return $path
}

# Reversing a section wherever that shortens the path, whose two ends stay
proc untangle {points} {
    set last [expr {[llength $points] - 1}]
    set better 1
    while {$better} {
        set better 0
        for {set i 0} {$i < $last - 1} {incr i} {
            lassign [lindex $points $i] ax ay
            lassign [lindex $points $i+1] bx by
            for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
                lassign [lindex $points $j] cx cy
                lassign [lindex $points $j+1] dx dy
                set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy) \
                    - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 0} {
                    set points [concat [lrange $points 0 $i] [lreverse [lrange $points $i+1 $j]] \
                        [lrange $points $j+1 end]]
                    lassign [lindex $points $i+1] bx by
                    set better 1
                }
            }
        }
    }
    return $points
}

proc clock_leaf {flop} {
    return [[[$flop findITerm CLK] getNet] getName]
}

# The clock gate above a flop's leaf, or its leaf where no gate is
proc clock_group {flop} {
    global group_cache
    set net [[$flop findITerm CLK] getNet]
    set leaf [$net getName]
    if {[info exists group_cache($leaf)]} {
        return $group_cache($leaf)
    }
    set group_cache($leaf) $leaf
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match $::clock_gate_cells [[$inst getMaster] getName]]} {
            set group_cache($leaf) [$inst getName]
            break
        }
        if {![single_input $inst]} {
            break
        }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    return $group_cache($leaf)
}

proc centroid {flops} {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [center $flop] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# Path through one group from the point {x y} towards {to_x to_y}: leaf by
# leaf, the nearest leaf next, each leaf shortened with its ends held
proc group_path {flops x y to_x to_y} {
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [clock_leaf $flop] $flop
    }
    set pending [lmap members [dict values $leaves] {concat [centroid $members] [list $members]}]
    set order {}
    while {[llength $pending]} {
        set best 0
        set best_distance -1
        set index 0
        foreach leaf $pending {
            set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set members [lindex $pending $best 2]
        set pending [lreplace $pending $best $best]
        set target [list $to_x $to_y]
        if {[llength $pending]} {
            set target [lrange [lindex $pending 0] 0 1]
        }
        set path [concat [list [list $x $y {}]] [flop_points [nearest_path $members $x $y]] [list [concat $target {{}}]]]
        set path [lrange [untangle $path] 1 end-1]
        lassign [lindex $path end] x y
        set order [concat $order [lmap point $path {lindex $point 2}]]
    }
    return $order
}

proc single_input {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock] && [llength [signal_inputs $inst]] == 1}]
}

# First and last flop of a stitched chain, through the buffers at its ports
proc chain_ends {bit} {
    set odb_block [ord::get_db_block]
    set first NULL
    set net [[$odb_block findBTerm "scan_in\[$bit\]"] getNet]
    for {set depth 0} {$depth < 32 && $first eq "NULL" && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] isSequential]} {
                set first $inst
            } elseif {[single_input $inst]} {
                set next [[$inst getFirstOutput] getNet]
            }
        }
        set net $next
    }

    set last NULL
    set buffer [$odb_block findInst "scan_out${bit}_buffer"]
    set net [expr {$buffer eq "NULL" ? "NULL" : [[$buffer findITerm A] getNet]}]
    for {set depth 0} {$depth < 32 && $last eq "NULL" && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        set net NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                set last $inst
            } elseif {[single_input $inst]} {
                set net [[lindex [signal_inputs $inst] 0] getNet]
            }
        }
    }
    if {$first eq "NULL" || $last eq "NULL"} {
        error "scan chain $bit has no stitched ends to keep"
    }
    return [list $first $last]
}

# Out over the west half of a strip and back over the east, or the reverse
proc by_location {strip west_first north ends} {
    set half [expr {([llength $strip] + 1) / 2}]
    set west [flop_points [lrange $strip 0 [expr {$half - 1}]]]
    set east [flop_points [lrange $strip $half end]]
    if {$west_first} {
        return [concat [serpentine $west $north] [serpentine $east [expr {!$north}]]]
    }
    return [concat [serpentine $east $north] [serpentine $west [expr {!$north}]]]
}

# As by_location, over groups of flops under one clock gate, or on one leaf
# where no gate is, which are taken whole. The chain keeps its two ends and
# the buffered wires to its ports.
proc by_leaf {strip west_first north ends} {
    lassign $ends first last
    set groups [dict create]
    foreach flop $strip {
        dict lappend groups [clock_group $flop] $flop
    }
    set keyed {}
    dict for {group flops} $groups {
        lassign [centroid $flops] x y
        lappend keyed [list $x $y [list $x $y $flops]]
    }
    set keyed [lsort -integer -index 0 $keyed]

    set half [expr {([llength $strip] + 1) / 2}]
    set west {}
    set east {}
    set taken 0
    foreach group $keyed {
        if {$taken < $half} {
            lappend west $group
        } else {
            lappend east $group
        }
        incr taken [llength [lindex $group 2 2]]
    }
    if {$west_first} {
        set groups [concat [serpentine $west $north] [serpentine $east [expr {!$north}]]]
    } else {
        set groups [concat [serpentine $east $north] [serpentine $west [expr {!$north}]]]
    }

    # Each group runs from the end of the one before towards the middle of
    # the next, and the last towards the last flop.
    set order [list $first]
    lassign [center $first] x y
    lappend groups [concat [center $last] [list {}]]
    for {set index 0} {$index < [llength $groups] - 1} {incr index} {
        lassign [lindex $groups $index+1] to_x to_y
        set path [group_path [lindex $groups $index 2] $x $y $to_x $to_y]
        lassign [center [lindex $path end]] x y
        set order [concat $order $path]
    }
    return [concat $order [list $last]]
}

# SCAN FLOPS BY DOMAIN
set odb_block [ord::get_db_block]
set domains [dict create]
set spare_flops {}
foreach inst [$odb_block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }

    # A spare flop has its clock tied low and would count as a flop of a
    # tie cell's domain. Spares are taken out by name.
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
        continue
    }
    dict lappend domains [clock_domain $inst] $inst
}
dict for {domain flops} $domains {
    if {![dict exists $chain_plan $domain]} {
        error "[llength $flops] scan flops on $domain, for which $block has no chain"
    }
}

# ORDER
# Each domain's flops are dealt by x into strips of equal count, one a chain,
# west to east in the order of the chains' ports along the edge. The scan
# ports sit on one edge, so a chain runs away from it over one half of its
# strip and back over the other, with both ends near its ports.
#
# Once the clock tree stands, the chains are stitched again by clock leaf. A
# link between two leaves carries their skew, and the derates of the clock
# paths past their common part, into its hold check, and most such links
# took a hold buffer, while a link within a leaf seldom needs one. Links
# between the leaves of one clock gate fare better than those between gates.
# Each chain keeps its ends, and the flops between them are dealt into strips
# by the x of their gate, or of their leaf where they have none, so that a
# chain passes each gate and each leaf in one run.
if {![info exists chain_order]} {
    set chain_order location
}
set core [$odb_block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set dbu [$odb_block getDbUnitsPerMicron]
set min_band_height [expr {round(0.54 * $dbu)}]
set chains {}
dict for {domain bits} $chain_plan {
    lassign $bits low high
    set flops {}
    if {[dict exists $domains $domain]} {
        set flops [dict get $domains $domain]
    }
    set count [expr {$high - $low + 1}]
    set total [llength $flops]
    set longest [expr {($total + $count - 1) / $count}]
    if {$total < $count} {
        error "$domain has $total scan flops for $count chains"
    }
    puts "scan: $domain, $total flops in $count chains by $chain_order"
    if {$longest > $max_chain_length} {
        puts "scan: $domain chains hold up to $longest flops, over the limit of $max_chain_length"
    }

    # Chain ports, west to east
    set ports {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lassign [center [$odb_block findBTerm "scan_in\[$bit\]"]] in_x in_y
        lassign [center [$odb_block findBTerm "scan_out\[$bit\]"]] out_x out_y
        lappend ports [list $bit [expr {($in_x + $out_x) / 2}] [expr {$in_x <= $out_x}] \
            [expr {$in_y + $out_y > 2 * $core_middle}]]
    }
    set ports [lsort -integer -index 1 $ports]

    # Kept ends
    set ends [dict create]
    if {$chain_order eq "leaf"} {
        foreach port $ports {
            set bit [lindex $port 0]
            dict set ends $bit [chain_ends $bit]
        }
        set end_flops [dict create]
        foreach flop [concat {*}[dict values $ends]] {
            dict set end_flops $flop 1
        }
        set interior {}
        foreach flop $flops {
            if {![dict exists $end_flops $flop]} {
                lappend interior $flop
            }
        }
        set flops $interior
        set total [expr {$total - 2 * $count}]
    }

    # Flops by x, or by the x of their group and then their own
    set keyed {}
    foreach flop $flops {
        lassign [center $flop] x y
        lappend keyed [list $x $y $flop]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    if {$chain_order eq "leaf"} {
        set group_x [dict create]
        foreach entry $keyed {
            dict lappend group_x [clock_group [lindex $entry 2]] [lindex $entry 0]
        }
        set rekeyed {}
        foreach entry $keyed {
            set group [clock_group [lindex $entry 2]]
            set xs [dict get $group_x $group]
            lappend rekeyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $group [lindex $entry 2]]
        }
        set keyed [lsort -integer -index 0 [lsort -index 1 $rekeyed]]
    }
    set by_x [lmap entry $keyed {lindex $entry 2}]

    set start 0
    set index 0
    foreach port $ports {
        lassign $port bit _ west_first north
        set length [expr {$total / $count + ($index < $total % $count)}]
        set strip [lrange $by_x $start [expr {$start + $length - 1}]]
        incr start $length
        set chain_ends {}
        if {[dict exists $ends $bit]} {
            set chain_ends [dict get $ends $bit]
        }
        set order [by_$chain_order $strip $west_first $north $chain_ends]

        # Chain end off crossings. A kept end was chosen so already.
        if {$chain_order eq "location"} {
            set last [expr {[llength $order] - 1}]
            while {$last >= 0 && [first_stage [lindex $order $last] $domain]} {
                incr last -1
            }
            if {$last < 0} {
                error "scan chain $bit on $domain holds only first stages of crossings"
            }
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        }
        lappend chains [list $bit $domain $order]
        incr index
    }
}

# STITCH
# The first stitch takes the SI pins off the tie net of the scan stage, which
# is kept from repair. Stitching again leaves each chain's first SI pin and
# its scan_out buffer as they are, and the buffers that fed only the SI pins
# it moves go.
set tie_net [$odb_block findNet scan_si_tie_lo]
if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 0
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set left_nets {}
foreach chain $chains {
    lassign $chain bit domain order
    set previous [port_net "scan_in\[$bit\]"]
    foreach flop $order {
        set si [$flop findITerm SI]
        if {$chain_order eq "location" || $flop ne [lindex $order 0]} {
            lappend left_nets [$si getNet]
            $si disconnect
            $si connect $previous
        }
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $odb_block "[$flop getName]_scan_qn"]
            $qn connect $previous
        }
    }
    if {[$odb_block findInst "scan_out${bit}_buffer"] ne "NULL"} {
        continue
    }

    # The RTL ties scan_out low. That driver goes, and a buffer beside the
    # port drives the port net from the last flop. Where the tie also feeds
    # other pins, they keep it on a net of their own.
    set out_bterm [$odb_block findBTerm "scan_out\[$bit\]"]
    set out_net [port_net "scan_out\[$bit\]"]
    if {[llength [net_loads $out_net]] > 1} {
        set kept [odb::dbNet_create $odb_block "scan_out${bit}_tie"]
        foreach iterm [$out_net getITerms] {
            $iterm disconnect
            $iterm connect $kept
        }
    }
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        remove_dead $inst
    }
    set buffer [odb::dbInst_create $odb_block $buffer_master "scan_out${bit}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [center $out_bterm] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$buffer_master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Buffers left without loads, by name, as a removal can take a later net
set removed 0
foreach name [lsort -unique [lmap net $left_nets {$net getName}]] {
    set net [$odb_block findNet $name]
    if {$net eq "NULL" || $name eq "scan_si_tie_lo" || [llength [net_loads $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [single_input [$driver getInst]]} {
        remove_dead [$driver getInst]
        incr removed
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
if {$removed} {
    puts "scan: $removed buffers left without loads removed"
}

# Tie cell
if {$tie_net ne "NULL"} {
    set left [net_loads $tie_net]
    if {[llength $left]} {
        error "[llength $left] SI pins are still on the tie net, first [plain_name [[lindex $left 0] getInst]]"
    }
    remove_dead [[net_driver $tie_net] getInst]
    if {[$odb_block findNet scan_si_tie_lo] ne "NULL"} {
        odb::dbNet_destroy $tie_net
    }
}
global_connect

# CHAINS THROUGH MACROS
# A port bit that reaches a macro's scan pin carries that macro's chain.
proc macro_pin_on {net direction} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
                    return [list $inst [[$iterm getMTerm] getName]]
                }
            } elseif {$direction eq "in" && [$iterm isInputSignal] && [llength [signal_inputs $inst]] == 1} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        set next [$output getNet]
                    }
                }
            } elseif {$direction eq "out" && [$iterm isOutputSignal] && [llength [signal_inputs $inst]] == 1} {
                set next [[lindex [signal_inputs $inst] 0] getNet]
            }
        }
        set net $next
    }
    return {}
}

# Port bits of macro chains
set own_bits {}
foreach chain $chains {
    lappend own_bits [lindex $chain 0]
}
set through {}
foreach name [ports_matching scan_in*] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit in $own_bits} {
        continue
    }
    set in_pin [macro_pin_on [[$odb_block findBTerm $name] getNet] in]
    set out_pin [macro_pin_on [[$odb_block findBTerm "scan_out\[$bit\]"] getNet] out]
    if {![llength $in_pin] || ![llength $out_pin]} {
        error "scan port bit $bit is neither a chain of $block nor wired to a macro"
    }
    lassign $in_pin inst pin
    regexp {\[(\d+)\]} $pin -> macro_bit
    if {[lindex $out_pin 0] ne $inst || [lindex $out_pin 1] ne "scan_out\[$macro_bit\]"} {
        error "scan_in\[$bit\] reaches [plain_name $inst] $pin, but scan_out\[$bit\] comes from [plain_name [lindex $out_pin 0]] [lindex $out_pin 1]"
    }
    lappend through [list $bit $inst $macro_bit]
}

# CHAIN REPORT
# Chains through the tiles take their figures from the tile's own report, as
# it stood when this level was placed.
set row_format "%-5s  %-8s  %6s  %8s  %-40s  %s"

# Own chains
set lines {}
foreach chain $chains {
    lassign $chain bit domain order
    set wire 0
    lassign [center [$odb_block findBTerm "scan_in\[$bit\]"]] x y
    foreach point [concat $order [list [$odb_block findBTerm "scan_out\[$bit\]"]]] {
        lassign [center $point] next_x next_y
        set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
        lassign [list $next_x $next_y] x y
    }
    lappend lines [list $bit [format $row_format $bit $domain [llength $order] \
        [format %.0f [expr {double($wire) / $dbu}]] [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]]
}

# Chains through the tiles
set tile_rows [dict create]
set tile_report [file join [file dirname $tile_views] pnr reports scan_chains.rpt]
if {[llength $through] && [file exists $tile_report]} {
    set file [open $tile_report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+(\S+)\s+(\S+)} $line -> bit domain length first last]} {
            dict set tile_rows $bit [list $domain $length $first $last]
        }
    }
    close $file
}
foreach entry $through {
    lassign $entry bit inst macro_bit
    set prefix [plain_name $inst]
    if {[dict exists $tile_rows $macro_bit]} {
        lassign [dict get $tile_rows $macro_bit] domain length first last
    } else {
        puts "scan: the tile's chain report has no chain $macro_bit"
        lassign [list - - "scan_in\[$macro_bit\]" "scan_out\[$macro_bit\]"] domain length first last
    }
    lappend lines [list $bit [format $row_format $bit $domain $length - $prefix/$first $prefix/$last]]
}

set report [open $report_dir/scan_chains.rpt w]
puts $report [format $row_format chain domain length wire_um first last]
foreach line [lsort -integer -index 0 $lines] {
    puts $report [lindex $line 1]
}

# Flops outside the chains
if {[llength $spare_flops]} {
    set row_format "%-24s  %-24s  %s"
    puts $report ""
    puts $report [format $row_format non_scan cell reason]
    foreach name [lsort -dictionary [lmap flop $spare_flops {$flop getName}]] {
        puts $report [format $row_format $name [[[$odb_block findInst $name] getMaster] getName] \
            "spare for metal-only ECOs, clock and inputs tied low"]
    }
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]
