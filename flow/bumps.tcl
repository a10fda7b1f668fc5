# Bump landing

source [file join [file dirname [info script]] bump_sites.tcl]

# A bump lands on a square of M9 as wide as its pad. The landing widens to
# cover each M9 strap of its own net that it meets or comes nearer than the
# clearance, and each M8 strap of its own net that it crosses. Straps of the
# other net that cross it or come nearer stop short of it, and the landing
# takes the M8 straps of its own net through the same vias as the grid
# The clearance is the deck's M9 spacing for wide metal, 1 um beside
# shapes at least 1 um wide that run side by side for 1.8 um or more
set pad_size 16.0
set clearance 1.0

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Find a net's stripes and vias on the top two layers
proc supply_shapes {net} {
    set stripes {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via != "NULL" && [[$via getTopLayer] getName] == "M9"} {
                    lappend vias $box
                }
            } elseif {[[$box getTechLayer] getName] in {M8 M9}} {
                lappend stripes $box
            }
        }
    }
    return [list $stripes $vias]
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# Widen a landing across the M9 straps of its own net within the clearance,
# and across the M8 straps of its own net that it crosses, so that the vias
# on them stay inside the landing
proc cover_straps {stripes x1 y1 x2 y2 gap} {
    set changed 1
    while {$changed} {
        set changed 0
        foreach stripe $stripes {
            set margin [expr {[[$stripe getTechLayer] getName] == "M9" ? $gap : 0}]
            if {![overlaps $stripe [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]} {
                continue
            }
            if {[$stripe dy] >= [$stripe dx]} {
                set low [expr {min($x1, [$stripe xMin])}]
                set high [expr {max($x2, [$stripe xMax])}]
                if {$low != $x1 || $high != $x2} {
                    set x1 $low
                    set x2 $high
                    set changed 1
                }
            } else {
                set low [expr {min($y1, [$stripe yMin])}]
                set high [expr {max($y2, [$stripe yMax])}]
                if {$low != $y1 || $high != $y2} {
                    set y1 $low
                    set y2 $high
                    set changed 1
                }
            }
        }
    }
    return [list $x1 $y1 $x2 $y2]
}

set half [expr {round($pad_size / 2.0 * $dbu)}]
set gap [expr {round($clearance * $dbu)}]
set landed 0
foreach {net_name x y} [bump_sites $die_width $die_height] {
    set net [$block findNet $net_name]
    set other [$block findNet [expr {$net_name == "VDD" ? "VSS" : "VDD"}]]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    set pad_x1 [expr {$cx - $half}]
    set pad_y1 [expr {$cy - $half}]
    set pad_x2 [expr {$cx + $half}]
    set pad_y2 [expr {$cy + $half}]

    # Widen the landing over its own straps
    lassign [supply_shapes $net] stripes vias
    lassign [cover_straps $stripes $pad_x1 $pad_y1 $pad_x2 $pad_y2 $gap] x1 y1 x2 y2

    # Cut the other net's M9 straps and drop its vias under the pad
    lassign [supply_shapes $other] stripes vias
    foreach via $vias {
        if {[overlaps $via [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]]} {
            odb::dbSBox_destroy $via
        }
    }
    foreach stripe $stripes {
        if {[[$stripe getTechLayer] getName] != "M9"} {
            continue
        }
        if {![overlaps $stripe [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]]} {
            continue
        }
        set swire [$stripe getSWire]
        set sx1 [$stripe xMin]
        set sy1 [$stripe yMin]
        set sx2 [$stripe xMax]
        set sy2 [$stripe yMax]
        set type [$stripe getWireShapeType]
        odb::dbSBox_destroy $stripe
        if {$sy1 < $y1 - $gap} {
            odb::dbSBox_create $swire $m9 $sx1 $sy1 $sx2 [expr {$y1 - $gap}] $type
        }
        if {$sy2 > $y2 + $gap} {
            odb::dbSBox_create $swire $m9 $sx1 [expr {$y2 + $gap}] $sx2 $sy2 $type
        }
    }

    # Lay the landing square
    lassign [supply_shapes $net] stripes vias
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $m9 $x1 $y1 $x2 $y2 STRIPE

    # Join it to every M8 strap of its own net that it crosses
    set via [[lindex $vias 0] getBlockVia]
    set via_width [expr {[[lindex $vias 0] xMax] - [[lindex $vias 0] xMin]}]
    set step [expr {$via_width + round(0.4 * $dbu)}]
    foreach stripe $stripes {
        if {[[$stripe getTechLayer] getName] != "M8" || ![overlaps $stripe $x1 $y1 $x2 $y2]} {
            continue
        }
        set via_y [expr {([$stripe yMin] + [$stripe yMax]) / 2}]
        for {set via_x [expr {$x1 + $via_width / 2}]} {$via_x + $via_width / 2 <= $x2} {incr via_x $step} {
            set taken 0
            foreach existing $vias {
                if {[overlaps $existing [expr {$via_x - $step / 2}] [$stripe yMin] [expr {$via_x + $step / 2}] [$stripe yMax]]} {
                    set taken 1
                    break
                }
            }
            if {!$taken} {
                odb::dbSBox_create $swire $via $via_x $via_y STRIPE
            }
        }
    }

    # Make the landing the net's pin
    set bterm [$block findBTerm $net_name]
    if {$bterm == "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 $pad_x1 $pad_y1 $pad_x2 $pad_y2
    $pin setPlacementStatus FIRM
    incr landed
    puts [format "bumps: %s landed at (%.1f, %.1f) on M9 from (%.2f, %.2f) to (%.2f, %.2f)" $net_name $x $y \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
puts "bumps: $landed landing squares of $pad_size um"
