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

# Rows, and the group's width with the padding on both sides of each cell
set rows {}
foreach row [$odb_block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}
set site_width [[[lindex $rows 0 4] getSite] getWidth]
set pad [expr {$cell_padding * $site_width}]
set group_width 0
foreach {kind master_name tie} $spare_mix {
    incr group_width [expr {[[$db findMaster $master_name] getWidth] + 2 * $pad}]
}

# KEEP-OUTS
# Macros with their halo and every placement blockage, the soft ones too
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

# Taps and end caps by row
set fixed_spans [dict create]
foreach inst [$odb_block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
        set box [$inst getBBox]
        dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_span {y1 y2 left right} {
    global keepouts fixed_spans
    foreach box $keepouts {
        lassign $box kx1 ky1 kx2 ky2
        if {$left < $kx2 && $kx1 < $right && $y1 < $ky2 && $ky1 < $y2} {
            return 0
        }
    }
    if {[dict exists $fixed_spans $y1]} {
        foreach span [dict get $fixed_spans $y1] {
            if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
                return 0
            }
        }
    }
    return 1
}

# PLACES
# Free places for a group, one every few microns on every few rows, each
# {x y row left} with x y its centre
set row_area 0.0
foreach entry $rows {
    lassign $entry x1 y1 x2 y2
    set row_area [expr {$row_area + double($x2 - $x1) * ($y2 - $y1)}]
}
set step [expr {max($site_width, round(sqrt($row_area / ($spare_groups * 50))))}]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
set row_step [expr {max(1, round(double($step) / $row_height))}]
set core [$odb_block getCoreArea]
set places {}
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $rows]] {
    lassign $entry x1 y1 x2 y2 row
    if {(($y1 - [$core yMin]) / $row_height) % $row_step} {
        continue
    }
    for {set left $x1} {$left + $group_width <= $x2} {incr left $step} {
        set left [expr {$x1 + (($left - $x1 + $site_width - 1) / $site_width) * $site_width}]
        if {$left + $group_width <= $x2 && [free_span $y1 $y2 $left [expr {$left + $group_width}]]} {
            lappend places [list [expr {$left + $group_width / 2}] [expr {($y1 + $y2) / 2}] $row $left]
        }
    }
}
set free [llength $places]
if {$free < $spare_groups} {
    error "spares: $free free places for $spare_groups groups"
}

# Index of the point nearest x y, of points that start with their x y
proc nearest {points x y} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $points {
        set distance [expr {($x - [lindex $point 0]) ** 2 + ($y - [lindex $point 1]) ** 2}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# The groups start at an even stride over the places, row by row, and then
# move to the centres of the places nearest to them. That spreads them by the
# free row area, in the channels between macros too.
set centres {}
for {set group 0} {$group < $spare_groups} {incr group} {
    lappend centres [lrange [lindex $places [expr {int(($group + 0.5) * [llength $places] / $spare_groups)}]] 0 1]
}
for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $spare_groups {0 0 0}]
    foreach place $places {
        lassign $place x y
        set best [nearest $centres $x $y]
        lassign [lindex $sums $best] sum_x sum_y count
        lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
    set index 0
    foreach sum $sums {
        lassign $sum sum_x sum_y count
        if {$count} {
            lset centres $index [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
        incr index
    }
}

# Each group takes the free place nearest its centre, and no other group
# may then overlap it.
set slots {}
foreach centre $centres {
    lassign [lindex $places [nearest $places {*}$centre]] x y row left
    lappend slots [list $row $left]
    set kept {}
    foreach place $places {
        if {[lindex $place 2] ne $row || abs([lindex $place 3] - $left) >= $group_width} {
            lappend kept $place
        }
    }
    set places $kept
}

# GROUPS
# Outputs stay open. The cells are fixed, so that the legalizer keeps each
# group together in its row. Only the flop is left free of dont_touch, which
# would stop the clock tree builder.
for {set group 0} {$group < $spare_groups} {incr group} {
    lassign [lindex $slots $group] row x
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
        $inst setPlacementStatus FIRM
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
        incr x [expr {[$master getWidth] + 2 * $pad}]
    }
    foreach net [dict values $ties] {
        $net setDoNotTouch 1
    }
}
global_connect
puts "spares: $spare_groups groups of [expr {[llength $spare_mix] / 3}] cells, from $free free places [format %.1f [expr {double($step) / $dbu}]] um apart"
