proc stage_reports {stage} {
    global report_dir
    estimate_parasitics -placement

    tee -file $report_dir/${stage}_area.rpt {report_design_area}

    set timing $report_dir/${stage}_timing.rpt
    tee -file $timing {report_worst_slack -max -digits 1}
    tee -append -file $timing {report_tns -max -digits 1}
    tee -append -file $timing {report_worst_slack -min -digits 1}
    tee -append -file $timing {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -quiet -file $report_dir/${stage}_paths.rpt \
        {report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1}

    tee -file $report_dir/${stage}_congestion.rpt {global_route -allow_congestion -verbose}
}

# Worst slack and total negative slack of one corner, in ps
proc corner_slack {corner side} {
    set scene [sta::find_scene $corner]
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    return [format "%-3s %-5s worst %8.1f ps  total %10.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
}

# The slowest edges at register and macro clock pins at one corner
proc clock_pin_slews {corner count} {
    set slews {}
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text {report_slews -corner $corner -digits 2 $pin}
        set worst 0.0
        foreach value [regexp -all -inline {:[0-9.]+} $text] {
            set worst [expr {max($worst, [string range $value 1 end])}]
        }
        lappend slews [list $worst [get_full_name $pin]]
    }
    set lines [list "slowest clock pin edges at $corner"]
    foreach row [lrange [lsort -real -decreasing -index 0 $slews] 0 [expr {$count - 1}]] {
        lappend lines [format "  %6.1f ps  %s" {*}$row]
    }
    return [join $lines \n]
}

# Setup at the slow corner, hold at the fast one, the clock tree at the typical one
proc corner_reports {stage} {
    global report_dir

    tee -file $report_dir/${stage}_area.rpt {report_design_area}

    set timing $report_dir/${stage}_timing.rpt
    set summary [open $timing w]
    puts $summary [corner_slack ss max]
    puts $summary [corner_slack ff max]
    puts $summary [corner_slack ss min]
    puts $summary [corner_slack ff min]
    close $summary
    tee -append -file $timing {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts [exec cat $timing]
    tee -quiet -file $report_dir/${stage}_setup_ss.rpt \
        {report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1}
    tee -quiet -file $report_dir/${stage}_hold_ff.rpt \
        {report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap fanout} -digits 1}

    set clock $report_dir/${stage}_clock.rpt
    tee -file $clock {report_clock_skew -corner tt -include_internal_latency -digits 1}
    tee -append -file $clock {report_clock_skew -hold -corner tt -include_internal_latency -digits 1}
    tee -append -file $clock {report_clock_latency -corner tt -include_internal_latency -digits 1}
    set slews [clock_pin_slews tt 10]
    puts $slews
    set file [open $clock a]
    puts $file $slews
    close $file
}
