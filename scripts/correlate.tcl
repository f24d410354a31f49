proc fail {text} {
    puts "FAIL $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# SETTINGS
# The flow's own set-up comes from common.tcl. Each CORR_ variable swaps one
# part of it for sign-off's, so that a difference can be put down to it.
set block $::env(CORR_BLOCK)
set out_file $::env(CORR_OUT)
set ::env(FLOW_BLOCK) $block
set ::env(FLOW_BLOCK_DIR) [file dirname $out_file]/$block
set ::env(FLOW_SDC) [setting CORR_SDC constraints/${block}_func_1ghz.sdc]
set ::env(FLOW_TILE_VIEWS) [setting CORR_TILE_VIEWS]
source flow/lib/common.tcl

set spef [setting CORR_SPEF]
set lib_list [setting CORR_LIBS]
set extra [setting CORR_EXTRA]
set endpoint_file $::env(CORR_ENDPOINTS)
foreach file [concat [list $::env(CORR_DB) $endpoint_file] $spef $lib_list $extra] {
    if {![file isfile $file] || [file size $file] == 0} { fail "missing input $file" }
}

# LIBERTY
# CORR_LIBS names a file that lists sign-off's Liberty set, one file a line,
# read as a single corner.
if {$lib_list eq ""} {
    read_views $timing_corners
} else {
    read_lef $TECH_LEF
    foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
        read_lef $lef
    }
    if {$block eq "l2c_corr"} {
        read_lef $tile_views/corr_tile.lef
    }
    set file [open $lib_list]
    foreach lib [split [string trim [read $file]] \n] {
        read_liberty $lib
    }
    close $file
}
read_db $::env(CORR_DB)

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

foreach file $extra {
    source $file
}

# PARASITICS
if {$spef eq ""} {
    read_parasitics $pnr_dir/after.spef
} elseif {![read_spef $spef]} {
    fail "cannot read $spef"
}

# ENDPOINT SLACKS
set_cmd_units -time ps
set file [open $endpoint_file]
set endpoints [split [string trim [read $file]] \n]
close $file
set out [open $out_file w]
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} { fail "no endpoint $name" }
    puts $out "$name\t[get_property $pin slack_max]"
}
close $out
puts "wrote [llength $endpoints] endpoints to $out_file"

# PATH REPORT
# CORR_PATH names an endpoint whose worst path is printed in full.
if {[setting CORR_PATH] ne ""} {
    report_checks -path_delay max -to [get_pins [setting CORR_PATH]] -fields {slew cap input_pin} -digits 1
}
