source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
set odb_block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_en_port [$odb_block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $odb_block scan_en]
    $scan_en_port connect $scan_en
}

# SCAN INPUT TIE
# Every SI pin hangs on one tie cell until the chains are stitched. The net is
# kept from repair, which would otherwise buffer a constant.
set tie_net [odb::dbNet_create $odb_block scan_si_tie_lo]
set tie [odb::dbInst_create $odb_block [$db findMaster $scan_tie_cell] scan_si_tie]
[$tie findITerm $scan_tie_pin] connect $tie_net

# SWAP
# A QN flop becomes the scan flop of the same drive and threshold. Flops with
# an asynchronous clear have no scan twin and stay as they are.
set swapped [dict create]
set nonscan {}
foreach inst [$odb_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match $clock_gate_cells [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set parent [$inst getModule]
    set module [$parent getName]
    set async_pins {}
    foreach mterm [$master getMTerms] {
        if {[lsearch -exact $async_clear_pins [$mterm getName]] >= 0} {
            lappend async_pins [$mterm getName]
        }
    }

    set excluded_module ""
    foreach pattern $nonscan_modules {
        if {[string match $pattern* $module]} {
            set excluded_module $pattern
        }
    }
    if {[llength $async_pins]} {
        lappend nonscan [list $name [$master getName] $module "asynchronous clear ([join $async_pins {, }])"]
        continue
    }
    if {$excluded_module ne ""} {
        lappend nonscan [list $name [$master getName] $module "flop of $excluded_module, whose flops carry asynchronous clears"]
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        lappend nonscan [list $name [$master getName] $module "no scan flop of this kind"]
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $odb_block $scan_master $name 0 $parent]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    [$scan_inst findITerm SI] connect $tie_net
    dict incr swapped [$scan_master getName]
}
$tie_net setDoNotTouch 1
global_connect

save_stage 2_scan

set report [open $report_dir/2_scan.rpt w]
puts $report "Scan flops"
dict for {master count} $swapped {
    puts $report [format "  %-24s %6d" $master $count]
}
puts $report "\nNon-scan flops: [llength $nonscan]"
foreach row $nonscan {
    puts $report [format "  %-48s %-24s %-16s %s" {*}$row]
}
close $report
puts [exec cat $report_dir/2_scan.rpt]
