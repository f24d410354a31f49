# SRAM PIN STRIPS
# Strips beside the SRAM pin edges stay free in global placement, so that the
# hold buffers of the SRAM inputs later find room next to the pins.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [concat [macros_of $bin_sram] [macros_of $context_sram]] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set strip_right [expr {[$box xMin] / double($dbu) - $macro_halo}]
        set strip_left [expr {$strip_right - $pin_keepout}]
    } else {
        set strip_left [expr {[$box xMax] / double($dbu) + $macro_halo}]
        set strip_right [expr {$strip_left + $pin_keepout}]
    }
    create_blockage -soft -region [list $strip_left [expr {[$box yMin] / double($dbu)}] \
        $strip_right [expr {[$box yMax] / double($dbu)}]]
}
