proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_DIR]
file mkdir $out
source [setting TECH_TCL]
set_thread_count [setting SYNTH_THREADS 2]

# LIBRARIES
# Slow corner only. The cell libraries go first because the first one read
# sets the units (ps, fF), and the macro views are in ns and pF.
foreach lib $LIBS_SS {
    read_liberty $lib
}
foreach lib [concat $MACRO_LIBS_SS [setting SYNTH_EXTRA_LIBS]] {
    read_liberty $lib
}
read_lef $TECH_LEF {*}$CELL_LEFS {*}$MACRO_LEFS

# CELL CHOICE
# Flops map to DFFHQN only, which the scan swap turns into SDFH of the same
# drive. DFFASRHQNx1 stays free for the asynchronous clears of the reset
# bridges and synchronizers. Scan flops and latches are never inferred.
set_dont_use [concat $DONT_USE {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_*
}]

# SOURCES
set options [list -top $top -ignore_assertions]
foreach box [setting SYNTH_BLACKBOXES] {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}[setting SYNTH_RTL]

# REGISTERS
# Keep every register of the RTL, constant or equal ones too, with the
# polarity of the source, so that register-by-register checks pair them.
set_register_policy keep
set_keep_registers
set resets [setting SYNTH_RESETS]
if {[llength $resets]} {
    set_reset_inputs $resets
}
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Gates that the RTL places stay, also those whose enable is constant.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

file delete -force $out/stages
synthesize -removed $out/removed.txt -stages $out/stages

# EQUIVALENCE REFERENCE
write_reference -findings $out/reference.findings $out/reference.v

# REPORTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/timing.txt
report_checks -path_count 10 -from [all_registers -clock_pins] -to [all_registers -data_pins] > $out/timing_internal.txt
report_check_types -violators > $out/checks.txt

# CELL SUMMARY
set total 0
set buffers 0
set inverters 0
set flops 0
set clock_gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr total
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
    } elseif {[string match ICG* $master]} {
        incr clock_gates
    }
}
set report [open $out/stat.txt w]
puts $report [format "%-15s %s" design $top]
puts $report [format "%-15s %d" cells $total]
puts $report [format "%-15s %d" buffers $buffers]
puts $report [format "%-15s %d" inverters $inverters]
puts $report [format "%-15s %d" flops $flops]
puts $report [format "%-15s %d" clock_gates $clock_gates]
puts $report [format "%-15s %d" macros $macros]
puts $report [format "%-15s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-15s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-15s %.1f" wns_ps [expr {min(0.0, [worst_slack -max])}]]
close $report
