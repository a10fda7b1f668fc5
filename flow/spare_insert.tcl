# Spare cells: clusters placed for coverage, their cells created on free sites
#
# Starts from release 1.2.1's final database. Every start cell is locked and
# keeps its place, size and connections; the filler cells are taken out, the
# spares take free sites found by querying the rows, and the fill is made
# again after routing. Every spare is dont_touch, its inputs are tied to its
# own cluster's tie cells as the mix gives, and its outputs stay unconnected.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(SPARE_START_ODB) spare.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Coverage bound of the plan, and the tighter bound that placing clusters
# aims at, since a cluster's centre is that of its placed cells
set bound [expr {$::env(SPARE_BOUND) * $dbu}]
set aim [expr {$::env(SPARE_AIM) * $dbu}]
set pitch [expr {$::env(SPARE_GRID) * $dbu}]
set margin_sites 1
set fast_units {u_cmp_match u_dcp_parse u_dcp_rebuild}

remove_fillers

# Read the mix: function, master, count, clusters, tie
set mix {}
set channel [open $::env(SPARE_MIX) r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line function master count where tie
    if {[$db findMaster $master] eq "NULL"} {
        utl::error FLW 941 "the mix names $master, which no library holds"
    }
    lappend mix [list $function $master $count $where $tie]
}
close $channel

# Note where every start cell stands, and lock it
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
        [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
    }
}

# Macros with their halos hold no spare
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set hx0 0; set hy0 0; set hx1 0; set hy1 0
        if {$halo ne "NULL"} {
            set hx0 [$halo xMin]; set hy0 [$halo yMin]; set hx1 [$halo xMax]; set hy1 [$halo yMax]
        }
        lappend blocked [list [expr {[$box xMin] - $hx0}] [expr {[$box yMin] - $hy0}] \
            [expr {[$box xMax] + $hx1}] [expr {[$box yMax] + $hy1}]]
    }
}
proc is_blocked {x y} {
    global blocked
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Rows, and the sites that cells take in each
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] [$row getOrient]]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# An open point lies on a row, outside every macro and halo
proc is_open {x y} {
    global rows
    if {[is_blocked $x $y]} {
        return 0
    }
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Registers of the function
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers [list {*}[$inst getLocation] [$inst getName]]
    }
}
puts "spare_insert: [llength $registers] registers of the function"

proc nearest {x y targets} {
    set best ""
    set index -1
    set i 0
    foreach target $targets {
        set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set index $i
        }
        incr i
    }
    return [list $best $index]
}

# Cluster targets: a grid over the open area, one in the port band above
# each macro pair and one at mid-height in each pair's channel
set core [$block getCoreArea]
set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / double($pitch)))}]
set lines [expr {max(1, round(([$core yMax] - [$core yMin]) / double($pitch)))}]
set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set step_y [expr {([$core yMax] - [$core yMin]) / double($lines)}]
set targets {}
set grid_dropped 0
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {round([$core xMin] + ($i + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]
        if {[is_open $x $y]} {
            lappend targets [list $x $y grid]
        } else {
            incr grid_dropped
        }
    }
}
puts "spare_insert: grid of $columns by $lines at [format %.2f [expr {$step_x / $dbu}]] by\
    [format %.2f [expr {$step_y / $dbu}]] um, [llength $targets] points open, $grid_dropped in macros or halos"

set pairs [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z]+)\.} [$inst getName] -> buffer]} {
        dict lappend pairs $buffer $inst
    }
}
dict for {buffer macros} $pairs {
    if {[llength $macros] != 2} {
        utl::error FLW 942 "$buffer has [llength $macros] macros, not a pair"
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set halo [$west getHalo]
    set top [expr {max([$west_box yMax], [$east_box yMax]) + ($halo ne "NULL" ? [$halo yMax] : 0)}]
    set x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
    set y [expr {($top + [$core yMax]) / 2}]
    if {![is_open $x $y]} {
        utl::error FLW 943 "the port band above $buffer is not open at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    lappend targets [list $x $y "port band of $buffer"]
    set y [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
    if {![is_open $x $y]} {
        utl::error FLW 944 "the channel of $buffer is not open at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    lappend targets [list $x $y "channel of $buffer"]
}

# Add clusters where a register is beyond the aim, at the register itself
set added_for_coverage 0
while {1} {
    set worst ""
    foreach register $registers {
        lassign $register x y name
        set distance [lindex [nearest $x $y $targets] 0]
        if {$worst eq "" || $distance > [lindex $worst 0]} {
            set worst [list $distance $x $y $name]
        }
    }
    lassign $worst distance x y name
    if {$distance <= $aim} {
        break
    }
    if {![is_open $x $y]} {
        utl::error FLW 945 "register $name is not on an open row"
    }
    lappend targets [list $x $y "coverage of $name"]
    incr added_for_coverage
}

# Drop the clusters that are nearest to no register
set served [dict create]
foreach register $registers {
    lassign $register x y name
    dict incr served [lindex [nearest $x $y $targets] 1]
}
set kept {}
set i 0
foreach target $targets {
    if {[dict exists $served $i]} {
        lappend kept $target
    } else {
        puts "spare_insert: no register is nearest to the point at [format {%.2f %.2f} [expr {[lindex $target 0] / double($dbu)}]\
            [expr {[lindex $target 1] / double($dbu)}]] ([lindex $target 2]), left out"
    }
    incr i
}
set targets [lsort -command {apply {{a b} {
    if {[lindex $a 1] != [lindex $b 1]} { return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}] }
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : ([lindex $a 0] > [lindex $b 0] ? 1 : 0)}]
}}} $kept]
puts "spare_insert: [llength $targets] clusters, $added_for_coverage of them added for coverage"

# A cluster is over the matcher, the parser or the rebuild when those units
# hold most of the registers within the bound of its point
set clusters {}
set index 0
foreach target $targets {
    lassign $target x y why
    set units [dict create]
    set near 0
    foreach register $registers {
        lassign $register rx ry name
        if {abs($rx - $x) + abs($ry - $y) <= $bound} {
            dict incr units [lindex [split $name .] 0]
            incr near
        }
    }
    set fast_count 0
    foreach unit $fast_units {
        if {[dict exists $units $unit]} {
            incr fast_count [dict get $units $unit]
        }
    }
    set fast [expr {$near > 0 && 2 * $fast_count > $near}]
    lappend clusters [list [format c%02d $index] $x $y $fast $why $near $fast_count]
    incr index
}
if {[llength $clusters] > 100} {
    utl::error FLW 946 "[llength $clusters] clusters, more than the names allow"
}

# Free gaps of a row at height y, each as {x0 x1 site orient}
proc row_gaps {y} {
    global rows taken
    set gaps {}
    set cells [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach row $rows {
        lassign $row x0 y0 x1 y1 site orient
        if {$y0 != $y} {
            continue
        }
        set from $x0
        foreach cell $cells {
            lassign $cell c0 c1
            if {$c1 <= $x0 || $c0 >= $x1} {
                continue
            }
            if {$c0 > $from} {
                lappend gaps [list $from $c0 $site $orient $x0]
            }
            set from [expr {max($from, $c1)}]
        }
        if {$from < $x1} {
            lappend gaps [list $from $x1 $site $orient $x0]
        }
    }
    return $gaps
}

# The free place nearest to a point for a cell of a width, one site clear of
# every other cell; gives x, y and the row's orientation
proc free_place {x y width} {
    global rows row_height margin_sites taken
    set best ""
    set row_y0 [lindex [lsort -integer -index 1 $rows] 0 1]
    foreach reach {12 30 60} {
        set reach_dbu [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
        set first [expr {$row_y0 + max(0, int(($y - $reach_dbu - $row_y0) / $row_height)) * $row_height}]
        for {set ry $first} {$ry <= $y + $reach_dbu} {incr ry $row_height} {
            foreach gap [row_gaps $ry] {
                lassign $gap g0 g1 site orient origin
                set margin [expr {$margin_sites * $site}]
                set low [expr {$g0 + $margin}]
                set high [expr {$g1 - $margin - $width}]
                if {$high < $low} {
                    continue
                }
                set want [expr {$x - $width / 2}]
                set cx [expr {min(max($want, $low), $high)}]
                set cx [expr {$origin + int(ceil(($cx - $origin) / double($site))) * $site}]
                if {$cx > $high} {
                    set cx [expr {$cx - $site}]
                }
                if {$cx < $low} {
                    continue
                }
                set distance [expr {abs($cx + $width / 2 - $x) + abs($ry + $row_height / 2 - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $cx $ry $orient]
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 end]
        }
    }
    utl::error FLW 947 "no free site near [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}]\
        [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}]"
}

# Create each cluster's cells, widest first, and tie their inputs
set spares {}
set nets {}
set record [open [file join $::env(RESULTS_DIR) spare_insert.txt] w]
foreach cluster $clusters {
    lassign $cluster name x y fast why near fast_count
    set cells {}
    set numbers [dict create]
    foreach row $mix {
        lassign $row function master count where tie
        if {$where eq "fast" && !$fast} {
            continue
        }
        for {set n 0} {$n < $count} {incr n} {
            set number [expr {[dict exists $numbers $function] ? [dict get $numbers $function] : 0}]
            dict set numbers $function [expr {$number + 1}]
            if {$number > 9} {
                utl::error FLW 948 "cluster $name has more than ten $function cells"
            }
            lappend cells [list "spare_${name}_${function}${number}" [$db findMaster $master] $tie]
        }
    }
    set cells [lsort -decreasing -integer -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
    }}} $cells]
    set ties [dict create]
    set members {}
    foreach cell $cells {
        lassign $cell cell_name master tie
        lassign [free_place $x $y [$master getWidth]] cx cy orient
        set inst [odb::dbInst_create $block $master $cell_name]
        $inst setOrient $orient
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        dict lappend taken $cy [list [expr {$cx - 0}] [expr {$cx + [$master getWidth]}]]
        lappend members [list $inst $tie]
        lappend spares $inst
        switch -glob -- [$master getName] {
            TIELO* { dict set ties lo $inst }
            TIEHI* { dict set ties hi $inst }
        }
    }
    foreach value {lo hi} pin {L H} {
        if {![dict exists $ties $value]} {
            utl::error FLW 949 "cluster $name has no tie-$value cell"
        }
        set net [odb::dbNet_create $block "spare_${name}_tie_$value"]
        $net setSigType SIGNAL
        [[dict get $ties $value] findITerm $pin] connect $net
        dict set ties $value,net $net
        lappend nets $net
    }
    foreach member $members {
        lassign $member inst tie
        if {$tie eq "-"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $ties $tie,net]
            }
        }
    }
    foreach member $members {
        [lindex $member 0] setDoNotTouch 1
    }
    set cx 0.0
    set cy 0.0
    foreach member $members {
        lassign [[lindex $member 0] getLocation] lx ly
        set cx [expr {$cx + $lx}]
        set cy [expr {$cy + $ly}]
    }
    set cx [expr {$cx / [llength $members]}]
    set cy [expr {$cy / [llength $members]}]
    puts $record [format "cluster %s %.3f %.3f %d %d %d {%s}" $name [expr {$cx / $dbu}] [expr {$cy / $dbu}] $fast \
        [llength $members] $near $why]
    puts [format "spare_insert: cluster %s at %.2f %.2f um (%s): %d cells%s, %d registers within the bound, %d of them in\
        the matcher, parser or rebuild" $name [expr {$cx / $dbu}] [expr {$cy / $dbu}] $why [llength $members] \
        [expr {$fast ? " with the SLVT cells" : ""}] $near $fast_count]
}
foreach inst $spares {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach net $nets {
    puts $record "net [$net getName]"
}
close $record
global_connect

# Unlock the start cells and check that none moved
set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 950 "start cell $name is gone"
    }
    $inst setPlacementStatus [lindex $place 4]
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [lrange $place 0 3]} {
        incr moved
        puts "spare_insert: start cell $name moved or changed"
    }
}
check_placement -verbose

# Coverage from the placed cells: cell origin to the mean of the cluster's
# cell origins
set centres {}
foreach cluster $clusters {
    set name [lindex $cluster 0]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst $spares {
        if {[string match "spare_${name}_*" [$inst getName]]} {
            lassign [$inst getLocation] lx ly
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
            incr count
        }
    }
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
}
set worst 0
set worst_name ""
foreach register $registers {
    lassign $register x y name
    set distance [lindex [nearest $x $y $centres] 0]
    if {$distance > $worst} {
        set worst $distance
        set worst_name $name
    }
}
puts [format "spare_insert: %d spare cells, %d tie nets, %d start cells moved; the farthest register, %s, is %.2f um from a\
    cluster" [llength $spares] [llength $nets] $moved $worst_name [expr {$worst / double($dbu)}]]
if {$moved > 0} {
    utl::error FLW 951 "$moved start cells moved or changed"
}
if {$worst > $bound} {
    utl::error FLW 952 "register $worst_name is beyond the bound"
}
orfs_write_db [file join $::env(RESULTS_DIR) s1_insert.odb]
