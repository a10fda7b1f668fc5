# Bump landing

source [file join [file dirname [info script]] bump_sites.tcl]

# A bump lands on the M9 straps under its pad. The grid's M9 straps are
# already centred on the bump sites' columns, so the landing keeps them and
# gives every strap under the pad to the bump's net. A strap of the other
# net is cut clear of the pad, the cut segment is redrawn on the bump's net,
# and it takes the M8 straps of that net underneath through the grid's vias.
# The deck limits M9 to 2 um wide, which rules out a solid pad
# The end gap is more than the deck's 1 um between wide M9 edges
set pad_size 16.0
set end_gap 1.2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[[ord::get_db] getTech] findLayer M9]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Find a net's stripes on one layer and its vias up to M9
proc supply_shapes {net layer_name} {
    set stripes {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via != "NULL" && [[$via getTopLayer] getName] == "M9"} {
                    lappend vias $box
                }
            } elseif {[[$box getTechLayer] getName] == $layer_name} {
                lappend stripes $box
            }
        }
    }
    return [list $stripes $vias]
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

set half [expr {round($pad_size / 2.0 * $dbu)}]
set gap [expr {round($end_gap * $dbu)}]
set landed 0
set redrawn 0
foreach {net_name x y} [bump_sites $die_width $die_height] {
    set net [$block findNet $net_name]
    set other [$block findNet [expr {$net_name == "VDD" ? "VSS" : "VDD"}]]
    set swire [lindex [$net getSWires] 0]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    set x1 [expr {$cx - $half}]
    set x2 [expr {$cx + $half}]
    set y1 [expr {$cy - $half}]
    set y2 [expr {$cy + $half}]

    # Stretch the landing over any M8 strap of its own net that the pad's
    # edge cuts, so that the vias onto it stay inside
    lassign [supply_shapes $net M8] own_m8 own_vias
    foreach stripe $own_m8 {
        if {[overlaps $stripe $x1 $y1 $x2 $y2]} {
            set y1 [expr {min($y1, [$stripe yMin])}]
            set y2 [expr {max($y2, [$stripe yMax])}]
        }
    }

    # Keep the bump's own straps under the pad
    set strips {}
    lassign [supply_shapes $net M9] own_m9 unused
    foreach stripe $own_m9 {
        set centre [expr {([$stripe xMin] + [$stripe xMax]) / 2}]
        if {$centre >= $x1 && $centre <= $x2 && [overlaps $stripe $x1 $y1 $x2 $y2]} {
            lappend strips [list [$stripe xMin] [$stripe xMax]]
        }
    }

    # Cut the other net's straps clear of the pad and drop their vias there
    lassign [supply_shapes $other M9] other_m9 other_vias
    foreach stripe $other_m9 {
        set centre [expr {([$stripe xMin] + [$stripe xMax]) / 2}]
        if {$centre < $x1 || $centre > $x2 || ![overlaps $stripe $x1 [expr {$y1 - $gap}] $x2 [expr {$y2 + $gap}]]} {
            continue
        }
        set other_swire [$stripe getSWire]
        set sx1 [$stripe xMin]
        set sy1 [$stripe yMin]
        set sx2 [$stripe xMax]
        set sy2 [$stripe yMax]
        set type [$stripe getWireShapeType]
        set kept {}
        foreach via $other_vias {
            if {[overlaps $via $sx1 [expr {$y1 - $gap}] $sx2 [expr {$y2 + $gap}]]} {
                odb::dbSBox_destroy $via
            } else {
                lappend kept $via
            }
        }
        set other_vias $kept
        odb::dbSBox_destroy $stripe
        if {$sy1 < $y1 - $gap} {
            odb::dbSBox_create $other_swire $m9 $sx1 $sy1 $sx2 [expr {$y1 - $gap}] $type
        }
        if {$sy2 > $y2 + $gap} {
            odb::dbSBox_create $other_swire $m9 $sx1 [expr {$y2 + $gap}] $sx2 $sy2 $type
        }

        # Redraw the segment under the pad on the bump's net
        odb::dbSBox_create $swire $m9 $sx1 $y1 $sx2 $y2 STRIPE
        lappend strips [list $sx1 $sx2]
        incr redrawn

        # Join it to the bump's M8 straps under the pad with the grid's own via
        foreach m8 $own_m8 {
            if {[$m8 yMin] < $y1 || [$m8 yMax] > $y2 || [$m8 xMax] < $sx2 || [$m8 xMin] > $sx1} {
                continue
            }
            set template ""
            foreach via $own_vias {
                if {[$via yMin] >= [$m8 yMin] && [$via yMax] <= [$m8 yMax]} {
                    set template $via
                    break
                }
            }
            if {$template == ""} {
                utl::error FLW 721 "no via from M8 to M9 of $net_name on the M8 strap at y [expr {[$m8 yMin] / double($dbu)}]"
            }
            set via_y [expr {([$template yMin] + [$template yMax]) / 2}]
            odb::dbSBox_create $swire [$template getBlockVia] [expr {($sx1 + $sx2) / 2}] $via_y STRIPE
        }
    }
    if {[llength $strips] == 0} {
        utl::error FLW 722 "no M9 strap under the $net_name bump at ($x, $y)"
    }

    # Make the straps under the pad the net's pin
    set bterm [$block findBTerm $net_name]
    if {$bterm == "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    foreach strip $strips {
        lassign $strip sx1 sx2
        odb::dbBox_create $pin $m9 $sx1 $y1 $sx2 $y2
    }
    $pin setPlacementStatus FIRM
    incr landed
    puts [format "bumps: %s at (%.1f, %.1f) lands on %d M9 straps from y %.2f to %.2f" $net_name $x $y \
        [llength $strips] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
puts "bumps: $landed bumps landed, $redrawn strap segments redrawn on the bump's net"
