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

# Bands of sqrt(3 * area / flops), at least two rows, keep the sum of steps
# near its least. lsort is stable, so the sort by x survives that by band.
proc serpentine {flops down} {
    if {![llength $flops]} {
        return {}
    }
    set points {}
    foreach flop $flops {
        lappend points [concat [center $flop] $flop]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0] + 1}]
    set height [expr {[lindex $ys end] - [lindex $ys 0] + 1}]
    set band_height [expr {max($::min_band_height, sqrt(3.0 * $width * $height / [llength $flops]))}]

    set keyed {}
    foreach point $points {
        lassign $point x y flop
        set band [expr {int(($y - [lindex $ys 0]) / $band_height)}]
        if {$down} {
            set band [expr {-$band}]
        }
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    }
    set result {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend result [lindex $entry 2]
    }
    return $result
}

# SCAN FLOPS BY DOMAIN
set odb_block [ord::get_db_block]
set domains [dict create]
foreach inst [$odb_block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![[$inst getMaster] isSequential]} {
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
    puts "scan: $domain, $total flops in $count chains"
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

    # Flops by x
    set keyed {}
    foreach flop $flops {
        lappend keyed [concat [center $flop] $flop]
    }
    set by_x {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend by_x [lindex $entry 2]
    }

    set start 0
    set index 0
    foreach port $ports {
        lassign $port bit _ west_first north
        set length [expr {$total / $count + ($index < $total % $count)}]
        set strip [lrange $by_x $start [expr {$start + $length - 1}]]
        incr start $length

        # Out over one half, back over the other
        set half [expr {($length + 1) / 2}]
        set west [lrange $strip 0 [expr {$half - 1}]]
        set east [lrange $strip $half end]
        if {$west_first} {
            set order [concat [serpentine $west $north] [serpentine $east [expr {!$north}]]]
        } else {
            set order [concat [serpentine $east $north] [serpentine $west [expr {!$north}]]]
        }

        # Chain end off crossings
        set last [expr {[llength $order] - 1}]
        while {$last >= 0 && [first_stage [lindex $order $last] $domain]} {
            incr last -1
        }
        if {$last < 0} {
            error "scan chain $bit on $domain holds only first stages of crossings"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains [list $bit $domain $order]
        incr index
    }
}

# STITCH
# The SI pins leave the tie net of the scan stage, which is kept from repair.
set tie_net [$odb_block findNet scan_si_tie_lo]
$tie_net setDoNotTouch 0

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach chain $chains {
    lassign $chain bit domain order
    set previous [port_net "scan_in\[$bit\]"]
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $odb_block "[$flop getName]_scan_qn"]
            $qn connect $previous
        }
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

# Tie cell
set left [net_loads $tie_net]
if {[llength $left]} {
    error "[llength $left] SI pins are still on the tie net, first [plain_name [[lindex $left 0] getInst]]"
}
remove_dead [[net_driver $tie_net] getInst]
if {[$odb_block findNet scan_si_tie_lo] ne "NULL"} {
    odb::dbNet_destroy $tie_net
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
close $report
puts [exec cat $report_dir/scan_chains.rpt]
