# Macro pin access

# The macro's M4 pins end 24 nm short of its own M4 supply stripes. A via
# dropped onto a pin from an M5 track that crosses it leaves M4 metal too
# close to those stripes, so M5 is blocked over the pin column and the pins
# are reached on M4 from the channel instead
set reach 0.06

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set blocked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }

    # Find the span of the signal pins
    set x_min ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set bbox [$iterm getBBox]
        if {$x_min eq ""} {
            lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x_min y_min x_max y_max
        } else {
            set x_min [expr {min($x_min, [$bbox xMin])}]
            set y_min [expr {min($y_min, [$bbox yMin])}]
            set x_max [expr {max($x_max, [$bbox xMax])}]
            set y_max [expr {max($y_max, [$bbox yMax])}]
        }
    }
    if {$x_min eq ""} {
        continue
    }

    # Block M5 from the pins' outer edge into the macro
    set box [$inst getBBox]
    set margin [expr {round($reach * $dbu)}]
    if {$x_min - [$box xMin] < [$box xMax] - $x_max} {
        odb::dbObstruction_create $block $m5 $x_min $y_min [expr {$x_max + $margin}] $y_max
    } else {
        odb::dbObstruction_create $block $m5 [expr {$x_min - $margin}] $y_min $x_max $y_max
    }
    incr blocked
}
puts "route_macro_pins: M5 blocked over the pin columns of $blocked macros"
