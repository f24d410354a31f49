source [file join [file dirname [info script]] common.tcl]

# The level's final database: the route, or the top's ECO
set pnr_dir [setting HANDOFF_FINAL_DIR $pnr_dir]
set final_stage [setting HANDOFF_FINAL_STAGE 5_route]

set check [setting HANDOFF_CHECK]
set handoff_dir [setting HANDOFF_DIR]
set result_file [setting HANDOFF_RESULT]
set results {}

proc finish {status} {
    global result_file results
    set file [open $result_file w]
    puts $file [join $results \n]
    close $file
    exit $status
}

proc fail {text} {
    lappend ::results "FAIL $text"
    puts "FAIL $text"
    finish 1
}

proc pass {text} {
    lappend ::results "PASS $text"
    puts "PASS $text"
}

proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing view $path"
    }
}

# A command whose messages hold no warning or error, but for those that
# match one of the allowed patterns
proc quiet_run {label script {allowed {}}} {
    if {[catch {with_output_to_variable text {uplevel #0 $script}} message]} {
        fail "$label: $message"
    }
    foreach line [split $text \n] {
        if {![regexp -nocase {warning|error} $line]} {
            continue
        }
        set known 0
        foreach pattern $allowed {
            if {[regexp $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            fail "$label: $line"
        }
    }
}

# ABSTRACT AND TIMING VIEWS
# The abstract must have the routed die's size, and each corner's timing
# view the abstract's signal pins.
if {$check eq "views"} {
    set lef $handoff_dir/$block.lef
    need $lef
    read_lef $TECH_LEF
    foreach cell_lef [concat $CELL_LEFS $MACRO_LEFS] {
        read_lef $cell_lef
    }
    if {$block eq "l2c_corr"} {
        need $tile_views/corr_tile.lef
        quiet_run "read_lef corr_tile.lef" [list read_lef $tile_views/corr_tile.lef]
    }
    quiet_run "read_lef $block.lef" [list read_lef $lef]
    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL" || ![$master isBlock]} {
        fail "$lef holds no block $block"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set signal_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply_pins [$mterm getName]
        } else {
            lappend signal_pins [$mterm getName]
        }
    }
    set signal_pins [lsort $signal_pins]
    if {[lsort $supply_pins] ne {VDD VSS}} {
        fail "$lef supply pins are [lsort $supply_pins], not VDD VSS"
    }

    # Die of the routed DEF, from its header
    set def $pnr_dir/6_final.def
    need $def
    set file [open $def]
    set die {}
    while {[gets $file line] >= 0 && ![llength $die]} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
        }
    }
    close $file
    if {![llength $die]} {
        fail "$def has no DIEAREA"
    }
    lassign $die die_width die_height
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        fail "$lef size $width x $height um, routed die $die_width x $die_height um"
    }
    pass "read_lef $lef: block $block $width x $height um, [llength $signal_pins] signal pins, VDD VSS"

    define_corners ss ff
    foreach corner {ss ff} {
        set lib $handoff_dir/${block}_$corner.lib
        need $lib
        quiet_run "read_liberty ${block}_$corner.lib" [list read_liberty -corner $corner $lib]
        if {[get_lib_cells -quiet ${block}_$corner/$block] eq ""} {
            fail "$lib holds no cell $block"
        }
        set lib_pins [lsort [lmap pin [get_lib_pins ${block}_$corner/$block/*] {get_name $pin}]]
        if {$lib_pins ne $signal_pins} {
            set missing [lmap pin $signal_pins {if {$pin in $lib_pins} continue; set pin}]
            set extra [lmap pin $lib_pins {if {$pin in $signal_pins} continue; set pin}]
            fail "$lib pins differ from the LEF: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
        }
        pass "read_liberty $lib: cell $block, [llength $lib_pins] pins as in the LEF"
    }
    finish 0
}

# NETLIST
# The netlist links against the kit's views and, at the top, the tile's
# hand-off views. The logical netlist must hold no fill or tap, which have
# no timing view.
if {$check eq "netlist"} {
    set netlist [setting HANDOFF_NETLIST]
    need $netlist
    read_views ss
    quiet_run "read_verilog [file tail $netlist]" [list read_verilog $netlist]
    set physical_masters {(FILLER|TAPCELL|DECAP)\S*_ASAP7_75t_[RL]}
    quiet_run "link_design $block" [list link_design $block] \
        [list "ORD-2011\\\] LEF master $physical_masters has no liberty cell"]

    set total 0
    set physical 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr total
        if {[regexp "^$physical_masters\$" [[$inst getMaster] getName]]} {
            incr physical
        }
    }
    if {[string match *_physical.v $netlist]} {
        if {$physical == 0} {
            fail "$netlist holds no fill or tap cell"
        }
    } elseif {$physical > 0} {
        fail "$netlist holds $physical fill or tap cells"
    }
    pass "read_verilog $netlist: $block linked, $total instances, $physical fill and tap"
    finish 0
}

# STANDALONE SDC
# The SDC is read on the routed database in a session of one corner, with
# the SPEF after it so that its port loads are timed with the parasitics. A
# line that sources a file or calls sign-off's arrival procedures, or a
# command that warns, fails the check. With HANDOFF_ARRIVAL set, the
# project's own constraints are read instead, through those procedures as
# sign-off reads them, to give the copy a reference in the same timer.
if {$check eq "timing"} {
    set mode [setting HANDOFF_MODE]
    set corner [setting FLOW_CORNER]
    set sdc [setting HANDOFF_SDC]
    set spef [setting HANDOFF_SPEF]
    set arrival [setting HANDOFF_ARRIVAL 0]
    need $sdc
    need $spef
    if {!$arrival} {
        set file [open $sdc]
        set number 0
        while {[gets $file line] >= 0} {
            incr number
            if {[regexp {^\s*source\M|/opt/signoff|at_mean_arrival|mean_clock_arrival} $line]} {
                close $file
                fail "$sdc line $number needs sign-off's arrival procedures: $line"
            }
        }
        close $file
    }

    # The arrival procedures measure the tree, so they need the parasitics.
    load_stage $final_stage $corner
    if {$arrival} {
        set ::clock_tree_built 1
        quiet_run "read_spef [file tail $spef]" [list read_spef $spef]
    }
    # The project's 1 GHz constraints redefine clk_core on purpose (STA-9735);
    # the handed-off copies create it once.
    set allowed [expr {$arrival ? {STA-9735} : {}}]
    quiet_run "read_sdc [file tail $sdc]" [list read_sdc $sdc] $allowed
    if {!$arrival && [info commands at_mean_arrival] ne ""} {
        fail "$sdc brought in sign-off's arrival procedures"
    }
    quiet_run "read_spef [file tail $spef]" [list read_spef $spef]
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            fail "$sdc leaves [get_name $clock] ideal"
        }
    }
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    pass [format "read_sdc %s: %s %s %s setup %.1f ps hold %.1f ps" $sdc $block $mode $corner $setup $hold]
    finish 0
}

fail "unknown check '$check'"
