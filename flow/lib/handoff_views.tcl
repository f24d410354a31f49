source [file join [file dirname [info script]] common.tcl]

# The level's final database: the route, or the top's ECO
set pnr_dir [setting HANDOFF_FINAL_DIR $pnr_dir]
set final_stage [setting HANDOFF_FINAL_STAGE 5_route]

set view [setting HANDOFF_VIEW]
set out_dir [setting HANDOFF_DIR]
file mkdir $out_dir

# NETLISTS
# Fill and taps have no function, so the logical netlist leaves out every
# master of the kinds that the kit marks as spacer, tap or end cap.
if {$view eq "netlist"} {
    load_stage $final_stage
    write_verilog $out_dir/${block}_physical.v
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [$master isEndCap]} {
                lappend physical [$master getName]
            }
        }
    }
    set used 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $physical} {
            incr used
        }
    }
    puts "[llength $physical] physical masters, $used instances left out"
    write_verilog -remove_cells $physical $out_dir/$block.v
    exit
}

# ABSTRACT
if {$view eq "abstract"} {
    load_stage $final_stage
    write_abstract_lef -bloat_occupied_layers $out_dir/$block.lef
    exit
}

# TIMING VIEW
# One corner a session, with the routed parasitics read after the SDC, so
# that its port loads are timed with them.
if {$view eq "liberty"} {
    set corner [setting FLOW_CORNER]
    load_stage $final_stage $corner
    set ::clock_tree_built 1
    read_constraints
    read_spef [setting HANDOFF_SPEF $pnr_dir/6_final.spef]
    write_timing_model -library_name ${block}_$corner $out_dir/${block}_$corner.lib
    exit
}

error "unknown view '$view'"
