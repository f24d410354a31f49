proc fail {text} {
    puts "FAIL $text"
    exit 1
}

# SETTINGS
# FLAT_PERIOD_SCALE, if set, scales the clk_core period. FLAT_SDC and the
# sign-off runs FLAT_TOP_RUN and FLAT_TILE_RUN select a speed grade.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set corner $::env(FLAT_CORNER)
if {$corner ni {SS FF}} { fail "unknown corner $corner" }
set out_dir $::env(FLAT_DIR)
set scale [setting FLAT_PERIOD_SCALE 1.0]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# INPUTS
set tech build/tech/tech.tcl
set top_run [setting FLAT_TOP_RUN build/signoff/l2c_corr]
set tile_run [setting FLAT_TILE_RUN build/signoff/corr_tile]
set top_netlist $top_run/layout/final.v
set top_spef $top_run/parasitics/$corner.spef
set tile_netlist $tile_run/layout/final.v
set tile_spef $tile_run/parasitics/$corner.spef
set sdc [setting FLAT_SDC constraints/l2c_corr_func.sdc]
foreach file [list $tech $top_netlist $top_spef $tile_netlist $tile_spef $sdc] {
    if {![file isfile $file] || [file size $file] == 0} { fail "$corner missing input $file" }
}

# LIBERTY
source $tech
suppress_msg 1212
foreach lib [concat [set LIBS_$corner] [set MACRO_LIBS_$corner]] {
    read_liberty $lib
}

# NETLISTS
read_verilog $tile_netlist
read_verilog $top_netlist
link_design l2c_corr
foreach tile $tiles {
    if {[get_cells -quiet $tile] eq ""} { fail "$corner no instance $tile" }
}

# PARASITICS
proc read_parasitics {file args} {
    global corner
    if {[catch {read_spef {*}$args $file} ok] || !$ok} { fail "$corner cannot read $file $args" }
}
read_parasitics $top_spef
foreach tile $tiles {
    read_parasitics $tile_spef -path $tile
}

# CONSTRAINTS
# The port budgets follow the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
if {$scale != 1.0} {
    set period [expr {[get_property [get_clocks clk_core] period] * $scale}]
    create_clock -name clk_core -period $period [get_ports clk_core]
    puts "clk_core period $period"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# REPORT
# The 5 worst paths over all path groups.
proc report_worst {side title file} {
    set channel [open $file a]
    puts $channel "\n$title"
    close $channel
    set args [list -path_delay $side -group_path_count 5 -sort_by_slack \
                  -format full_clock_expanded -fields {slew cap fanout} -digits 2]
    sta::parse_report_path_options report_checks args full 0
    set ends [lrange [sta::find_timing_paths_cmd report_checks args] 0 4]
    if {![llength $ends]} { fail "no $side paths" }
    sta::redirect_file_append_begin $file
    sta::report_path_ends $ends
    sta::redirect_file_end
}

set report $out_dir/$corner.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set channel [open $report w]
puts $channel "flat l2c_corr $corner, $sdc, clk_core scale $scale"
puts $channel "worst setup slack [format %.2f $setup] ps"
puts $channel "worst hold slack [format %.2f $hold] ps"
foreach side {max min} {
    puts $channel [format "%s: %d failing endpoints, total negative slack %.2f ps" \
        [expr {$side eq "max" ? "setup" : "hold"}] [sta::endpoint_violation_count $side] [total_negative_slack -$side]]
}
close $channel
report_worst max "SETUP PATHS" $report
report_worst min "HOLD PATHS" $report

set line [format "%s setup %.2f ps hold %.2f ps" $corner $setup $hold]
set channel [open $out_dir/$corner.summary w]
puts $channel $line
close $channel
puts $line

# VERDICT
set status 0
foreach {side slack} [list setup $setup hold $hold] {
    if {$slack < 0} {
        puts "FAIL $corner $side slack [format %.2f $slack] ps"
        set status 1
    }
}
exit $status
