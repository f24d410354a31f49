source [file join [file dirname [info script]] common.tcl]

# The level's final database: the route, or the top's ECO
set pnr_dir [setting HANDOFF_FINAL_DIR $pnr_dir]
set final_stage [setting HANDOFF_FINAL_STAGE 5_route]

set source_sdc [setting FLOW_SDC]
set out_sdc [setting HANDOFF_SDC]
set spef [setting HANDOFF_SPEF $pnr_dir/6_final.spef]

# ROUTED LAYOUT
# Every corner is loaded, so each reference pin is the register nearest the
# mean clock arrival at all of them.
load_stage $final_stage $timing_corners
foreach corner $timing_corners {
    read_spef -corner $corner $spef
}

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::clock_tree_built 1
read_sdc $source_sdc

proc reference_words {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival gave no reference pin for $clock"
    }
    set name [get_full_name [lindex $words $at+1]]
    set found [get_pins -quiet $name]
    if {[llength $found] != 1 || [get_full_name $found] ne $name} {
        error "reference pin $name of $clock does not read back"
    }
    return "-clock $clock -reference_pin \[get_pins {$name}\]"
}

# STANDALONE COPY
# Sign-off's arrival procedures propagate every clock once the tree is built
# and name the register nearest the mean arrival. The copy states both as
# plain commands, in place of the line that sources them and of their calls.

# A grade's SDC sources the functional one of 900 MHz, which the copy takes
# in at that line.
proc sdc_lines {path} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set expanded {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> included]} {
            lappend expanded {*}[sdc_lines $included]
        } else {
            lappend expanded $line
        }
    }
    return $expanded
}
set lines [sdc_lines $source_sdc]

# A clock that the grade redefines is created once, with the grade's figures,
# where the functional SDC first created it.
set definitions {}
foreach line $lines {
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+)} $line -> clock]} {
        dict set definitions $clock $line
    }
}
set created {}
set single {}
foreach line $lines {
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+)} $line -> clock]} {
        if {[dict exists $created $clock]} {
            continue
        }
        dict set created $clock 1
        set line [dict get $definitions $clock]
    }
    lappend single $line
}
set lines $single

set references [dict create]
set written {}
set replaced 0
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/opt/signoff/} $line]} {
        lappend written "# Clocks are propagated on the routed tree, and port delays count from the"
        lappend written "# register whose clock arrival is nearest the mean at SS, TT and FF."
        lappend written "set_propagated_clock \[all_clocks\]"
        incr replaced
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        dict set references $variable [reference_words $clock]
        puts "$variable: [dict get $references $variable]"
        incr replaced
        continue
    }
    dict for {variable words} $references {
        set line [string map [list "\{*\}\$$variable " "$words "] $line]
        if {[regexp "\\\$$variable\\M" $line]} {
            error "\$$variable is used other than as \{*\}\$$variable: $line"
        }
    }
    if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
        error "a call of the arrival procedures is left in the copy: $line"
    }
    lappend written $line
}
if {$replaced == 0} {
    error "$source_sdc does not source the arrival procedures"
}

set file [open $out_sdc w]
puts $file [join $written \n]
close $file
puts "wrote $out_sdc with [dict size $references] reference pins"
