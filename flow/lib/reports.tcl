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
