# SPARE GROUP
# Kind, cell and the tie of its inputs. Each input sits at the value that
# does not control its gate, so that an ECO lifts only the inputs it uses and
# leaves the rest on the tie. The flop's clock is tied low too.
set spare_mix {
    tiehi TIEHIx1_ASAP7_75t_R -
    nand2 NAND2x1_ASAP7_75t_R hi
    nor2  NOR2x1_ASAP7_75t_R  lo
    aoi22 AOI22x1_ASAP7_75t_R lo
    ao22  AO22x1_ASAP7_75t_R  lo
    tielo TIELOx1_ASAP7_75t_R -
    inv   INVx1_ASAP7_75t_R   lo
    buf   BUFx2_ASAP7_75t_R   lo
    xor2  XOR2x1_ASAP7_75t_R  lo
    flop  SDFHx1_ASAP7_75t_R  lo
}

set db [ord::get_db]
set odb_block [ord::get_db_block]
set dbu [$odb_block getDbUnitsPerMicron]

# Rows and the group's width on them, padding included
set rows {}
foreach row [$odb_block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}
set site_width [[[lindex $rows 0 4] getSite] getWidth]
set pad [expr {$cell_padding * $site_width}]
set group_width $pad
foreach {kind master_name tie} $spare_mix {
    incr group_width [expr {[[$db findMaster $master_name] getWidth] + $pad}]
}

# KEEP-OUTS
# Macros with their halo, and every placement blockage, the soft ones too
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$odb_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$odb_block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row and left edge of a group centred near x y, or nothing where it does not fit
proc spare_slot {x y} {
    global rows keepouts group_width site_width
    foreach entry $rows {
        lassign $entry x1 y1 x2 y2 row
        if {$y < $y1 || $y >= $y2} {
            continue
        }
        set left [expr {$x1 + int(ceil(double($x - $group_width / 2 - $x1) / $site_width)) * $site_width}]
        set right [expr {$left + $group_width}]
        if {$left < $x1 || $right > $x2} {
            continue
        }
        foreach box $keepouts {
            lassign $box kx1 ky1 kx2 ky2
            if {$left < $kx2 && $kx1 < $right && $y1 < $ky2 && $ky1 < $y2} {
                return {}
            }
        }
        return [list $row $left]
    }
    return {}
}

# PLACES
# A square grid whose free points just outnumber the groups, shrunk step by
# step from the pitch that the row area gives. The groups take free points at
# an even stride.
set row_area 0.0
foreach entry $rows {
    lassign $entry x1 y1 x2 y2
    set row_area [expr {$row_area + double($x2 - $x1) * ($y2 - $y1)}]
}
set core [$odb_block getCoreArea]
set pitch [expr {sqrt($row_area / $spare_groups)}]
while {1} {
    set slots {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            set slot [spare_slot [expr {round($x)}] [expr {round($y)}]]
            if {[llength $slot]} {
                lappend slots $slot
            }
        }
    }
    if {[llength $slots] >= $spare_groups} {
        break
    }
    set pitch [expr {$pitch * 0.97}]
    if {$pitch < $group_width} {
        error "spares: room for [llength $slots] groups, $spare_groups wanted"
    }
}

# GROUPS
# Outputs stay open. Only the flop is left free of dont_touch, which would
# stop the clock tree builder.
set free [llength $slots]
for {set group 0} {$group < $spare_groups} {incr group} {
    lassign [lindex $slots [expr {int(($group + 0.5) * $free / $spare_groups)}]] row x
    set y [[$row getBBox] yMin]
    set ties [dict create]
    foreach level {hi lo} {
        dict set ties $level [odb::dbNet_create $odb_block spare_${group}_$level]
    }

    incr x $pad
    foreach {kind master_name tie} $spare_mix {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $odb_block $master spare_${group}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {$tie ne "-" && [$iterm isInputSignal]} {
                $iterm connect [dict get $ties $tie]
            }
        }
        if {$kind eq "tiehi"} {
            [$inst findITerm H] connect [dict get $ties hi]
        } elseif {$kind eq "tielo"} {
            [$inst findITerm L] connect [dict get $ties lo]
        }
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        incr x [expr {[$master getWidth] + $pad}]
    }
    foreach net [dict values $ties] {
        $net setDoNotTouch 1
    }
}
global_connect
puts "spares: $spare_groups groups of [expr {[llength $spare_mix] / 3}] cells, from $free free places at a pitch of [format %.1f [expr {$pitch / $dbu}]] um"
