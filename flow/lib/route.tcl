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
repair_timing -setup_margin 0 -hold_margin $hold_margin

# TEST ENABLES
# Repairs leave the test enables alone under the func SDC's case analysis,
# and by now a buffer of their trees can sit far from the clock gates it
# drives (0.47 ns of slew on one such net at the top). Such a net gets a
# buffer at the centre of its loads.
proc remote_test_nets {port_names distance} {
    set odb_block [ord::get_db_block]
    set units [$odb_block getDbUnitsPerMicron]
    set pending {}
    foreach name $port_names {
        lappend pending [[$odb_block findBTerm $name] getNet]
    }
    set remote {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
                set master [[$iterm getInst] getMaster]
                if {[get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]} {
                    lappend pending [[[$iterm getInst] getFirstOutput] getNet]
                }
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / [llength $loads] / double($units)}]
        set centre_y [expr {$sum_y / [llength $loads] / double($units)}]
        lassign [$driver getAvgXY] found x y
        if {abs($x / double($units) - $centre_x) + abs($y / double($units) - $centre_y) > $distance} {
            lappend remote [list [$net getName] $loads $centre_x $centre_y]
        }
    }
    return $remote
}

foreach entry [remote_test_nets {scan_en test_mode} 40.0] {
    lassign $entry net_name loads centre_x centre_y
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    puts "test net $net_name: [llength $pins] loads, buffer at $centre_x $centre_y"
    insert_buffer -buffer_cell $port_buffer -load_pins $pins -location [list $centre_x $centre_y] \
        -buffer_name test_buffer -net_name test_net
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
set_extraction_rules_file [setting FLOW_RCX_RULES]
extract_parasitics -for_timing
write_spef $pnr_dir/6_final.spef
corner_reports 5_route
