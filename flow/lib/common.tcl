proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set block [setting FLOW_BLOCK]
set block_dir [setting FLOW_BLOCK_DIR build/$block]
set pnr_dir $block_dir/pnr
set report_dir $pnr_dir/reports
file mkdir $pnr_dir $report_dir

source [setting FLOW_TECH build/tech/tech.tcl]
source $flow_dir/$block/setup.tcl
set_thread_count [setting FLOW_THREADS 2]

# Tile views that the top reads as a macro
set tile_views [setting FLOW_TILE_VIEWS build/corr_tile/views]

# One corner, or several named corners of one session
proc read_views {corners} {
    global TECH_LEF CELL_LEFS MACRO_LEFS block tile_views
    read_lef $TECH_LEF
    foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
        read_lef $lef
    }
    if {$block eq "l2c_corr"} {
        read_lef $tile_views/corr_tile.lef
    }

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_name [string toupper $corner]
        set libs [concat [set ::LIBS_$corner_name] [set ::MACRO_LIBS_$corner_name]]
        if {$block eq "l2c_corr"} {
            lappend libs $tile_views/corr_tile_$corner.lib
        }
        foreach lib $libs {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc load_stage {name {corners ss}} {
    global pnr_dir
    read_views $corners
    read_db $pnr_dir/$name.odb
}

proc save_stage {name {with_def 0}} {
    global pnr_dir
    write_db $pnr_dir/$name.odb
    if {$with_def} {
        write_def $pnr_dir/$name.def
    }
}

proc read_constraints {} {
    global RC_TCL block
    read_sdc [setting FLOW_SDC constraints/${block}_func.sdc]
    source $RC_TCL
    if {[setting FLOW_TIMER_HOOK] ne ""} {
        source [setting FLOW_TIMER_HOOK]
    }
    if {[setting FLOW_REPAIR_HOOK] ne ""} {
        source [setting FLOW_REPAIR_HOOK]
    }
}

# Setup and hold repair on the global routes. A hook may give the router's
# own options.
proc repair_route_timing {setup_margin hold_margin} {
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
}

# Routed parasitics, extracted by OpenROAD from a DEF of the layout with the
# rules and cut resistances that sign-off uses. The router's own extractor
# reads the same rules with about 10% more capacitance on the tile.
proc read_parasitics {spef} {
    global flow_dir
    set base [file rootname $spef]
    write_def ${base}_extract.def
    set ::env(EXTRACT_DEF) ${base}_extract.def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_RULES) [setting FLOW_RCX_RULES]
    exec {*}[setting FLOW_EXTRACTOR openroad] -no_init -no_splash -exit $flow_dir/lib/extract.tcl \
        > ${base}_extract.log 2>@1
    file delete ${base}_extract.def
    if {![read_spef $spef]} {
        error "cannot read $spef"
    }
}

# Snap a length down to a pitch, keeping micron units
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Round to the 1 nm manufacturing grid
proc on_grid {value} {
    return [expr {round($value * 1000) / 1000.0}]
}

# Macro instances of one master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Port names matching glob patterns, buses in bit order
proc ports_matching {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc site_size {site_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} {
            return [list [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]
        }
    }
    error "site $site_name is in no library"
}

# Move {dx dy}, in um, that puts the pins of a macro placed at x y on the
# tracks of their layer: the shortest, or with "up" the shortest upward or
# eastward. The first signal pin stands for all of them.
proc pin_track_shift {master_name orientation x y {direction nearest}} {
    set odb_block [ord::get_db_block]
    set dbu [$odb_block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            break
        }
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$orientation in {MY R180}} {
        set centre_x [expr {[$master getWidth] - $centre_x}]
    }
    if {$orientation in {MX R180}} {
        set centre_y [expr {[$master getHeight] - $centre_y}]
    }

    set layer [$box getTechLayer]
    set grid [$odb_block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set offset [expr {round($y * $dbu) + $centre_y - $origin}]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set offset [expr {round($x * $dbu) + $centre_x - $origin}]
    }
    set shift [expr {($step - $offset % $step) % $step}]
    if {$direction eq "nearest" && 2 * $shift > $step} {
        set shift [expr {$shift - $step}]
    }
    set shift [expr {double($shift) / $dbu}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [list 0.0 $shift]
    }
    return [list $shift 0.0]
}
