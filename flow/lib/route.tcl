source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/reports.tcl

load_stage 4_cts $timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $DONT_USE
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# GLOBAL ROUTE
# Without -allow_congestion an overflow stops the stage here.
set overflow_report $report_dir/5_route_overflow.rpt
tee -file $overflow_report {global_route -congestion_report_file $report_dir/5_route_congestion.rpt -verbose}

# TIMING REPAIR
# The global routes foretell the wires better than the placement did, so
# setup and hold are repaired once more before detailed routing.
global_route -start_incremental
estimate_parasitics -global_routing
repair_route_timing $setup_margin $hold_margin

# TEST ENABLES
# Repairs leave the test enables alone under the func SDC's case analysis,
# and by now a buffer of their trees can sit far from the clock gates it
# drives (0.47 ns of slew on one such net at the top). A net of these trees
# whose slew comes near the limit gets a buffer at the centre of its loads,
# and repeaters on the wire to it where that is over 40 um and clear of the
# blocks. The global routes gave about half the extracted slew on these
# nets (164 ps against 343 ps on one), so the bar is well below the
# library's 320 ps.
set test_slew_limit 100         ;# ps
set repeater_distance 40.0      ;# um

proc slow_nets {pending slew_limit} {
    set odb_block [ord::get_db_block]
    set units [expr {double([$odb_block getDbUnitsPerMicron])}]
    set slow {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend loads $iterm
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            set master [[$iterm getInst] getMaster]
            if {[get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
        if {[llength $loads] == 0 || $worst < $slew_limit} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend slow [list [$net getName] $loads [expr {$sum_x / [llength $loads] / $units}] \
            [expr {$sum_y / [llength $loads] / $units}] $worst]
    }
    return $slow
}

# The repeater goes halfway along the straight line or, where a block lies
# there, halfway along either leg of an L-shaped route.
proc inside_block {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box xMin] <= $x && $x <= [$box xMax] \
                && [$box yMin] <= $y && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc driver_distance {buffer_name} {
    set odb_block [ord::get_db_block]
    set units [expr {double([$odb_block getDbUnitsPerMicron])}]
    set buffer [$odb_block findInst $buffer_name]
    lassign [[$buffer findITerm A] getAvgXY] found x1 y1
    set net [[$buffer findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x2 y2
    } else {
        # driven straight from a port
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x2 [expr {([$box xMin] + [$box xMax]) / 2}]
        set y2 [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set middle_x [expr {($x1 + $x2) / 2}]
    set middle_y [expr {($y1 + $y2) / 2}]
    set place {}
    foreach {x y} [list $middle_x $middle_y $middle_x $y2 $middle_x $y1 $x2 $middle_y $x1 $middle_y] {
        if {![inside_block $x $y]} {
            set place [list [expr {$x / $units}] [expr {$y / $units}]]
            break
        }
    }
    return [list [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $units}] $place]
}

# CLOCK GATE ENABLES
# The tree builder moves each clock gate to its registers after the enable's
# driver was placed and repaired for slew. At the top one enable then ran
# 83 um from a BUFx3 and reached 360 ps at sign-off. Enable nets whose
# estimated slew passes half the limit are treated as the test nets are.
set enable_slew_limit 160       ;# ps

set odb_block [ord::get_db_block]
set test_nets {}
foreach name {scan_en test_mode} {
    lappend test_nets [[$odb_block findBTerm $name] getNet]
}
set enable_nets {}
foreach inst [$odb_block getInsts] {
    if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
        lappend enable_nets [[$inst findITerm ENA] getNet]
    }
}
set slow {}
foreach entry [slow_nets $test_nets $test_slew_limit] {
    lappend slow [list test {*}$entry]
}
foreach entry [slow_nets [lsort -unique $enable_nets] $enable_slew_limit] {
    lappend slow [list enable {*}$entry]
}

foreach entry $slow {
    lassign $entry kind net_name loads centre_x centre_y worst
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    puts "$kind net $net_name: [llength $pins] loads up to $worst ps, buffer at $centre_x $centre_y"
    set buffer [get_full_name [insert_buffer -buffer_cell $port_buffer -load_pins $pins \
        -location [list $centre_x $centre_y] -buffer_name ${kind}_buffer -net_name ${kind}_net]]
    lassign [driver_distance $buffer] length place
    while {$length > $repeater_distance && [llength $place]} {
        puts "  repeater at $place for $length um"
        set buffer [get_full_name [insert_buffer -buffer_cell $port_buffer -load_pins [get_pins $buffer/A] \
            -location $place -buffer_name ${kind}_buffer -net_name ${kind}_net]]
        lassign [driver_distance $buffer] length place
    }
}

detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set timing [open $report_dir/5_1_grt_timing.rpt w]
foreach corner {ss ff} {
    foreach side {max min} {
        puts $timing [corner_slack $corner $side]
    }
}
close $timing
puts [exec cat $report_dir/5_1_grt_timing.rpt]

# ANTENNAS
# The kit has no diode cell, so violations are cured with metal bridges.
if {[check_antennas -report_file $report_dir/5_route_antennas.rpt] > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
set file [open $report_dir/5_route_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set file [open $report_dir/5_route_drc_count.rpt w]
puts $file "router violations: $markers"
close $file
puts "router violations: $markers"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_route
write_def $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v

# REPORTS
read_parasitics $pnr_dir/6_final.spef
corner_reports 5_route
