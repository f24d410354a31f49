set ::env(FLOW_BLOCK) l2c_corr
source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]
package require json

set report_lines {}

proc say {text} {
    lappend ::report_lines "top_ir: $text"
    puts "top_ir: $text"
}

proc write_report {} {
    set channel [open $::out_dir/top_ir.rpt w]
    puts $channel [join $::report_lines \n]
    close $channel
}

proc fail {text} {
    say "FAIL $text"
    write_report
    exit 1
}

proc require_number {value what} {
    if {![string is double -strict $value] || $value <= 0} {
        fail "$what is not a positive number: '$value'"
    }
    return $value
}

# Plain keys of one table of a TOML file
proc toml_table {file table} {
    set found {}
    set current ""
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {[regexp {^\[([^\]]+)\]$} $line -> name]} {
            set current $name
        } elseif {$current eq $table && [regexp {^([A-Za-z0-9_]+)\s*=\s*(\S+)$} $line -> key value]} {
            dict set found $key $value
        }
    }
    close $channel
    return $found
}

# SETTINGS
# TOP_IR_POWER_SCALE multiplies the power of every instance.
set out_dir [setting TOP_IR_DIR build/top_ir]
file mkdir $out_dir
set scale [require_number [setting TOP_IR_POWER_SCALE 1.0] TOP_IR_POWER_SCALE]
say [format "power scale %g" $scale]

# INPUTS
set def_file $pnr_dir/6_final.def
set spef_file $pnr_dir/6_final.spef
set sdc_file constraints/l2c_corr_func.sdc
set limits_file signoff/l2c_corr.limits.toml
set tile_report [setting TOP_IR_TILE_REPORT build/signoff/corr_tile/report.json]
set tile_files [list $tile_views/corr_tile.lef $tile_views/corr_tile_tt.lib]
foreach file [concat [list $def_file $sdc_file $limits_file $tile_report] $tile_files \
                  [list $TECH_LEF $RC_TCL] $CELL_LEFS $MACRO_LEFS $LIBS_TT $MACRO_LIBS_TT] {
    if {![file isfile $file] || [file size $file] == 0} { fail "missing input $file" }
}

# LIMIT AND BLOCK FIGURES
set limits [toml_table $limits_file limits]
if {![dict exists $limits ir_drop_pct]} { fail "no ir_drop_pct in $limits_file" }
set limit_pct [require_number [dict get $limits ir_drop_pct] "ir_drop_pct of $limits_file"]
set sram_mw [toml_table $limits_file power.macro_mw]
if {![dict size $sram_mw]} { fail "no \[power.macro_mw\] in $limits_file" }

set channel [open $tile_report]
set tile_run [json::json2dict [read $channel]]
close $channel
if {![dict exists $tile_run figures power_mw]} { fail "no figures.power_mw in $tile_report" }
set tile_mw [require_number [dict get $tile_run figures power_mw] "power_mw of $tile_report"]

# LAYOUT
suppress_message STA 1212
read_views tt
read_def $def_file

# Each block instance draws its figure, and every other macro fails.
set block_mw {}
set block_group {}
set sram_count {}
set tile_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
        dict set block_mw [$inst getName] $tile_mw
        dict set block_group [$inst getName] tiles
        incr tile_count
    } elseif {[dict exists $sram_mw $master]} {
        dict set block_mw [$inst getName] [require_number [dict get $sram_mw $master] "power of $master"]
        dict set block_group [$inst getName] SRAMs
        dict incr sram_count $master
    } elseif {[[$inst getMaster] isBlock]} {
        fail "macro [$inst getName] ($master) has no power figure"
    }
}
if {$tile_count == 0} { fail "no $tile_master instance in $def_file" }

# CELL POWER
# The route stage extracts with the kit's single set of rules, which serves
# the typical corner. A SPEF older than the DEF is from another route run.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[file isfile $spef_file] && [file mtime $spef_file] >= [file mtime $def_file]} {
    read_spef $spef_file
    say "parasitics from $spef_file"
} else {
    estimate_parasitics -placement
    say "parasitics estimated from the placement"
}

# No workload can be simulated at the top yet, so every input toggles at the
# customary vectorless rate of 0.1 per clock cycle and the registers pass
# their own rates on through the logic.
set input_activity 0.1
set_power_activity -input -activity $input_activity
report_power > $out_dir/power.rpt

set scene [sta::cmd_scene]
set targets {}
set cell_mw 0.0
set cell_count 0
foreach inst [get_cells *] {
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[dict exists $block_mw $name]} {
        lappend targets $inst $name [expr {[dict get $block_mw $name] * 1e-3}]
        continue
    }
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {$watts > 0} {
        lappend targets $inst $name $watts
        set cell_mw [expr {$cell_mw + $watts * 1e3}]
        incr cell_count
    }
}
if {$cell_count == 0} { fail "no cell of the top draws power" }
if {[llength $targets] / 3 != $cell_count + [dict size $block_mw]} {
    fail "timing view misses a block instance of the layout"
}

# The grid analysis adds the Liberty power of each instance to the power set
# for it, so the SRAMs would count twice and the cells could not be scaled.
# The activities are therefore set to zero and the clocks slowed a billion
# times, and the Liberty power that still remains is taken off each set
# figure. Deleting the clocks instead crashed the timing update, through the
# port delays that refer to clock pins.
set_power_activity -global -activity 0
set_power_activity -input -activity 0
foreach clock [all_clocks] {
    create_clock -name [get_name $clock] -period [expr {[get_property $clock period] * 1e9}] \
        [get_property $clock sources]
}
set liberty_left 0.0
foreach {inst name watts} $targets {
    set left [lindex [sta::instance_power $inst $scene] 3]
    set liberty_left [expr {$liberty_left + $left}]
    set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale - $left}]
}
set design_left [lindex [sta::design_power $scene] 3]
if {$design_left > $liberty_left * 1.001 + 1e-9} {
    fail [format "%.4f mW of Liberty power left outside the instances set" [expr {($design_left - $liberty_left) * 1e3}]]
}
say [format "Liberty power left in the grid analysis %.4f mW, taken off the set figures" [expr {$liberty_left * 1e3}]]

set sram_total 0.0
set sram_terms {}
dict for {master count} $sram_count {
    set sram_total [expr {$sram_total + $count * [dict get $sram_mw $master]}]
    lappend sram_terms "$count x $master at [dict get $sram_mw $master] mW"
}
set tile_total [expr {$tile_count * $tile_mw}]
set total_mw [expr {($cell_mw + $sram_total + $tile_total) * $scale}]
say [format "top cells %.2f mW, %d instances at input activity %s" [expr {$cell_mw * $scale}] $cell_count $input_activity]
say [format "SRAMs %.2f mW, %s" [expr {$sram_total * $scale}] [join $sram_terms ", "]]
say [format "tiles %.2f mW, %d x %.2f mW from %s" [expr {$tile_total * $scale}] $tile_count $tile_mw $tile_report]
say [format "total %.2f mW" $total_mw]

# GRID
# The kit gives M8 and M9 no resistance, so they take the values of the
# top's power grid step.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set channel [open [lindex $LIBS_TT 0]]
set header [read $channel 20000]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> supply]} {
    fail "no nom_voltage in [lindex $LIBS_TT 0]"
}
set supply [require_number $supply "typical supply"]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# DROP
# The nets are fed at the M9 straps that are the top's supply pins. The
# lowest voltage lies at a sink, so the instance voltages give the worst drop.
# Note that the grid analysis feeds an instance's current into one node of
# each supply pin shape, the one nearest the instance centre. A tile's share
# of each M6 pin strap thus enters at its middle, and the drop found at the
# tiles includes a stretch of their own straps.
proc worst_drop {net file} {
    global supply block_group
    set channel [open $file]
    gets $channel header
    if {![string match "Instance,Terminal,Layer,*,Voltage" $header]} {
        close $channel
        fail "$net: unexpected header '$header' in $file"
    }
    set worst {}
    set rows 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        if {![string is double -strict $voltage]} {
            close $channel
            fail "$net: unparsed voltage in '$line'"
        }
        set name [join [lrange $fields 0 end-5] ,]
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        set group cells
        if {[dict exists $block_group $name]} {
            set group [dict get $block_group $name]
        }
        if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $drop $name [lindex $fields end-2] [lindex $fields end-1]]
        }
        incr rows
    }
    close $channel
    if {$rows == 0} { fail "$net: no voltages in $file" }
    return $worst
}

set status 0
foreach net {VDD VSS} {
    set voltage_file $out_dir/$net.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net -voltage_file $voltage_file
    if {![file isfile $voltage_file]} { fail "$net: no voltage file" }

    set worst [worst_drop $net $voltage_file]
    set highest {}
    set parts {}
    dict for {group entry} $worst {
        lappend parts [format "%s %.2f mV" $group [expr {[lindex $entry 0] * 1e3}]]
        if {$highest eq "" || [lindex $entry 0] > [lindex $highest 0]} {
            set highest $entry
        }
    }
    lassign $highest drop name x y
    set percent [expr {100.0 * $drop / $supply}]
    say [format "%s worst drop %.2f mV, %.2f%% of %.2f V, at %s (%s, %s um)" \
             $net [expr {$drop * 1e3}] $percent $supply $name $x $y]
    say "$net worst drop by group: [join $parts ", "]"
    if {$percent > $limit_pct} {
        say [format "FAIL %s drop %.2f%% is over the %.1f%% limit" $net $percent $limit_pct]
        set status 1
    }
}

# VERDICT
say [expr {$status ? "FAIL" : "PASS"}]
write_report
exit $status
