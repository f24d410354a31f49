source [file join [file dirname [info script]] common.tcl]

set stage [setting FLOW_STAGE 3_place]
set placed [expr {$stage in {1_floorplan 2_scan 3_1_gpl 3_place}}]
load_stage $stage

# PARASITICS
# Placed stages are timed as the placement reports time them, with ideal
# clocks. From the clock tree on the port budgets count from the built tree
# and the clocks are propagated, and the route is timed on its own extraction.
if {!$placed} {
    set ::clock_tree_built 1
}
read_constraints
if {$placed} {
    estimate_parasitics -placement
} elseif {$stage eq "5_route"} {
    set_propagated_clock [all_clocks]
    read_spef $pnr_dir/6_final.spef
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# WORST SLACK
puts "stage $stage"
report_worst_slack -max -digits 1

# PATH GROUPS
# Each group is a start pattern and an end pattern of register names, where a
# start of * takes any start. Its worst path is written out in full.
proc group_options {from to} {
    set ends [get_cells -quiet $to]
    if {![llength $ends]} {
        error "no register matches $to"
    }
    if {$from eq "*"} {
        return [list -to $ends]
    }
    set starts [get_cells -quiet $from]
    if {![llength $starts]} {
        error "no register matches $from"
    }
    return [list -from $starts -to $ends]
}

set summary {}
set paths {}
foreach {from to} [setting FLOW_PATHS] {
    set options [group_options $from $to]
    set path [find_timing_paths -path_delay max {*}$options -group_path_count 1]
    if {![llength $path]} {
        error "no path from $from to $to"
    }
    set line [format "%8.1f ps  %s -> %s  (%s)" [get_property $path slack] $from $to \
        [get_full_name [get_property $path endpoint]]]
    lappend summary $line
    puts $line
    with_output_to_variable text {
        report_checks -path_delay max {*}$options -fields {slew cap fanout} -digits 1
    }
    lappend paths $text
}

set channel [open $report_dir/${stage}_path_slack.rpt w]
puts $channel [join $summary \n]
puts $channel [join $paths \n]
close $channel
