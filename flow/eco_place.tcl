# ECO placement, clock leaves and scan chains

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design e1_patch.odb eco.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(ECO_PATCH) r]
set patch [read $channel]
close $channel

# Read what the patch added
set added {}
set touched {}
set channel [open [file join $::env(RESULTS_DIR) eco_patch.txt] r]
foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
        added { lappend added [$block findInst [lindex $line 1]] }
        net { lappend touched [lindex $line 1] }
    }
}
close $channel
set new_cells [dict create]
foreach inst $added {
    dict set new_cells [$inst getName] 1
}

# Note where every start cell stands
set start_places [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
}

# Names from the netlist keep their brackets escaped in the database
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Put each port's own buffer beside the cell that drives its input
set placed [dict create]
set anchored [dict create]
foreach inst $added {
    if {[string match eco_port_* [$inst getName]]} {
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [centre [$iterm getInst]] x y
                place_at $inst $x $y
                dict set placed [$inst getName] 1
                dict set anchored [$inst getName] 1
            }
        }
    }
}

# Put the new rclk flip-flops among their unit's own rclk flip-flops
# The ring clock's tree is small and sits by the ring node, so a leaf of its
# own there arrives with the others; left to their data, the flops would sit
# half the die away, behind a long leaf wire
set ring_units [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $new_cells [$inst getName]] || ![string match SDF* $master]} {
        continue
    }
    if {[string match *rclk* [[[$inst findITerm CLK] getNet] getName]]} {
        dict lappend ring_units [lindex [split [$inst getName] .] 0] [centre $inst]
    }
}
foreach register [dict get $patch new_registers] {
    set unit [lindex [split [dict get $register name] .] 0]
    if {[dict get $register clock] ne "rclk" || ![dict exists $ring_units $unit]} {
        continue
    }
    set x 0.0
    set y 0.0
    set places [dict get $ring_units $unit]
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    set inst [$block findInst [db_name [dict get $register name]]]
    place_at $inst [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    dict set placed [$inst getName] 1
    dict set anchored [$inst getName] 1
}

# Put each new cell at the mean of the placed pins on its nets
# Cells that reach only other new cells get their places over a few rounds
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        if {[dict exists $anchored [$inst getName]]} {
            continue
        }
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $new_cells [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} {
                    continue
                }
                lassign [centre $neighbour] px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found px py
                if {$found} {
                    set x [expr {$x + $px}]
                    set y [expr {$y + $py}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            place_at $inst [expr {$x / $count}] [expr {$y / $count}]
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        utl::error FLW 911 "new cell [$inst getName] has no placed neighbour"
    }
}

# Sort the new flip-flops by clock
set new_flops [dict create mclk {} rclk {}]
foreach register [dict get $patch new_registers] {
    dict lappend new_flops [dict get $register clock] [$block findInst [db_name [dict get $register name]]]
}

# Find the buffers that drive ungated leaves of a clock, with their loads
proc clock_leaves {clock} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match "clknet_leaf_*_$clock" [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [$iterm getInst] [expr {[llength [$net getITerms]] - 1}]
            }
        }
    }
    return $leaves
}

# Hang a group of new flip-flops on a leaf buffer of their own
# The buffer copies the nearest existing leaf of the clock: its master, its
# parent net and its wiring rule, so that it arrives with the other leaves
set clock_cells {}
proc new_leaf {clock flops index} {
    global block db clock_cells added touched
    set x 0.0
    set y 0.0
    foreach flop $flops {
        lassign [centre $flop] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
    }
    set x [expr {$x / [llength $flops]}]
    set y [expr {$y / [llength $flops]}]
    set nearest ""
    foreach {buffer loads} [clock_leaves $clock] {
        lassign [centre $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    set parent [[$nearest findITerm A] getNet]
    set leaf_net [[$nearest findITerm Y] getNet]
    set name "eco_clkbuf_leaf_${index}_$clock"
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    place_at $buffer $x $y
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block "eco_clknet_leaf_${index}_$clock"]
    $net setSigType CLOCK
    if {[$leaf_net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule [$leaf_net getNonDefaultRule]
    }
    [$buffer findITerm Y] connect $net
    foreach flop $flops {
        [$flop findITerm CLK] connect $net
    }
    lappend clock_cells $buffer
    lappend added $buffer
    lappend touched [$parent getName] [$net getName]
    puts "eco_place: [llength $flops] new $clock flip-flops on [$buffer getName] ([[$buffer getMaster] getName]),\
        beside [$nearest getName] and fed from [$parent getName]"
}

# Give the new rclk flip-flops one leaf, and the mclk ones leaves of about
# the size of the tree's own, by columns from west to east
set leaf_size 27
set ring_flops [dict get $new_flops rclk]
if {[llength $ring_flops] > 0} {
    new_leaf rclk $ring_flops 0
}
set main_flops [lmap entry [lsort -integer -index 1 [lmap flop [dict get $new_flops mclk] {list $flop {*}[centre $flop]}]] {lindex $entry 0}]
set groups [expr {int(ceil([llength $main_flops] / double($leaf_size)))}]
for {set group 0} {$group < $groups} {incr group} {
    set size [expr {int(ceil([llength $main_flops] / double($groups)))}]
    new_leaf mclk [lrange $main_flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] $group
}

# Follow a scan path from a net to the next SI pin or the chain's scan_out,
# through the buffer and inverter trees that repair puts on busy nets
# Gives each way on: the kind of end (cell or port), the load on this net
# that leads there, and the end itself
proc scan_ways {net port {depth 0}} {
    set ways {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            lappend ways [list port $bterm $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
            lappend ways [list cell $iterm $inst]
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master] && $depth < 64} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                foreach way [scan_ways $output $port [expr {$depth + 1}]] {
                    lappend ways [lreplace $way 1 1 $iterm]
                }
            }
        }
    }
    return $ways
}

proc scan_path {net chain} {
    set ways [scan_ways $net "scan_out\[$chain\]"]
    if {[llength $ways] != 1} {
        utl::error FLW 912 "chain $chain goes [llength $ways] ways on from net [$net getName]"
    }
    return [lindex $ways 0]
}

proc scan_output {inst} {
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "eco_scan_[$inst getName]"]
    }
    return [$iterm getNet]
}

# Trace a chain from scan_in to scan_out
proc trace_chain {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
        lassign [scan_path $net $chain] kind load end
        if {$kind eq "port"} {
            return $members
        }
        lappend members $end
        set net [scan_output $end]
    }
}

proc flop_count {members} {
    set count 0
    foreach cell $members {
        incr count [string match SDF* [[$cell getMaster] getName]]
    }
    return $count
}

set before {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend before [flop_count [trace_chain $chain]]
}
puts "eco_place: chain lengths before, in flip-flops: $before"

# Insert a run of flops into a chain after a cell, or at its start
# The load that led on from that cell moves to the run's last output
proc insert_run {chain after run} {
    global touched
    set block [ord::get_db_block]
    set net [expr {$after eq "" ? [[$block findBTerm "scan_in\[$chain\]"] getNet] : [scan_output $after]}]
    lassign [scan_path $net $chain] kind load end
    set tail [scan_output [lindex $run end]]
    $load disconnect
    $load connect $tail
    set previous $net
    foreach flop $run {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        lappend touched [$previous getName]
        set previous [scan_output $flop]
    }
    lappend touched [$tail getName]
}

# Take the first flops off a chain, joining scan_in to the one after them
proc remove_head {chain count} {
    global touched
    if {$count == 0} {
        return {}
    }
    set block [ord::get_db_block]
    set head [lrange [trace_chain $chain] 0 [expr {$count - 1}]]
    set feed [[[lindex $head 0] findITerm SI] getNet]
    lassign [scan_path [scan_output [lindex $head end]] $chain] kind load end
    $load disconnect
    $load connect $feed
    lappend touched [$feed getName]
    foreach flop $head {
        lappend touched [[[$flop findITerm SI] getNet] getName]
        [$flop findITerm SI] disconnect
    }
    return $head
}

# Balance the chains
# The new rclk flops can only follow chain 7's lockup latch, so chain 7 hands
# flops from its mclk end to chains 0 to 6 until every chain is within one
set total [expr {[tcl::mathop::+ {*}$before] + [llength $ring_flops] + [llength $main_flops]}]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend lengths [expr {$total / 8 + ($chain < $total % 8 ? 1 : 0)}]
}
set given [expr {[lindex $before 7] + [llength $ring_flops] - [lindex $lengths 7]}]
if {$given < 0} {
    utl::error FLW 913 "chain 7 would be short by [expr {-$given}] flops"
}
set spare [concat [remove_head 7 $given] $main_flops]
puts "eco_place: chain 7 hands $given flops to chains 0 to 6"

# Put the new rclk flops right behind the lockup latch
if {[llength $ring_flops] > 0} {
    set lockup ""
    foreach cell [trace_chain 7] {
        if {[string match DLL* [[$cell getMaster] getName]]} {
            set lockup $cell
        }
    }
    if {$lockup eq ""} {
        utl::error FLW 914 "chain 7 has no lockup latch"
    }
    lassign [centre $lockup] lx ly
    set run [lmap entry [lsort -integer -index 1 [lmap flop $ring_flops {
        lassign [centre $flop] fx fy
        list $flop [expr {abs($fx - $lx) + abs($fy - $ly)}]
    }]] {lindex $entry 0}]
    insert_run 7 $lockup $run
}

# Add the rest to chains 0 to 6 at their scan_out end, nearest first
for {set chain 0} {$chain < 7} {incr chain} {
    set need [expr {[lindex $lengths $chain] - [lindex $before $chain]}]
    if {$need <= 0} {
        continue
    }
    set last [lindex [trace_chain $chain] end]
    set run {}
    while {[llength $run] < $need} {
        lassign [centre $last] lx ly
        set order [lsort -integer -index 1 [lmap flop $spare {
            lassign [centre $flop] fx fy
            list $flop [expr {abs($fx - $lx) + abs($fy - $ly)}]
        }]]
        set last [lindex $order 0 0]
        lappend run $last
        set spare [lmap entry [lrange $order 1 end] {lindex $entry 0}]
    }
    insert_run $chain [lindex [trace_chain $chain] end] $run
}
if {[llength $spare] > 0} {
    utl::error FLW 915 "[llength $spare] flops are left over after balancing the chains"
}

# Check the chains
set after {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend after [flop_count [trace_chain $chain]]
}
puts "eco_place: chain lengths after, in flip-flops: $after"
if {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after] > 1 || [tcl::mathop::+ {*}$after] != $total} {
    utl::error FLW 916 "the chains are not balanced: $after"
}

# Remove the scan path buffers and inverters that the moved flops left
# without a load
set removed {}
set queue [lsort -unique $touched]
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getBTerms] ne ""} {
        continue
    }
    set driver ""
    set read 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set read 1
        }
    }
    if {$read || $driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        lappend queue [$input getName]
    }
}
puts "eco_place: [llength $removed] scan path buffers removed"

# Drive the new flops' scan enables from the nearest chain branch
# Each clock leaf's flops get a segment buffer of their own, as the chains' own
# segments have
set branches [lmap net [$block getNets] {expr {[string match scan_enable_chain_*_net [$net getName]] ? $net : [continue]}}]
set segment 0
foreach leaf $clock_cells {
    set flops {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SE] ne "NULL" && [[[$iterm getInst] findITerm SE] getNet] eq "NULL"} {
            lappend flops [$iterm getInst]
        }
    }
    if {[llength $flops] == 0} {
        continue
    }
    lassign [centre $leaf] x y
    set nearest ""
    foreach branch $branches {
        foreach iterm [$branch getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [centre [$iterm getInst]] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $branch
                    set nearest_distance $distance
                }
            }
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] "eco_scan_enable_$segment"]
    place_at $buffer $x $y
    [$buffer findITerm A] connect $nearest
    set net [odb::dbNet_create $block "eco_scan_enable_${segment}_net"]
    [$buffer findITerm Y] connect $net
    foreach flop $flops {
        [$flop findITerm SE] connect $net
    }
    lappend added $buffer
    lappend touched [$nearest getName] [$net getName]
    incr segment
}
foreach register [dict get $patch new_registers] {
    if {[[[$block findInst [db_name [dict get $register name]]] findITerm SE] getNet] eq "NULL"} {
        utl::error FLW 917 "new flop [dict get $register name] has no scan enable"
    }
}

# Legalize the new cells with every start cell locked
proc legalize {} {
    global block start_places
    dict for {name place} $start_places {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [lindex $place 2] in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name place} $start_places {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus [lindex $place 2]
        }
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize

# Mean clock arrival at the flip-flops of leaf nets, late at the slow corner
# and early at the fast one
proc leaf_arrival {nets} {
    set late 0.0
    set early 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                set pin [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/CLK"]
                set late [expr {$late + [get_property $pin arrival_max_rise]}]
                set early [expr {$early + [get_property $pin arrival_min_rise]}]
                incr count
            }
        }
    }
    return [list [expr {$late / max(1, $count)}] [expr {$early / max(1, $count)}]]
}

# Size each new leaf buffer to arrive with the leaves beside it
# Its siblings are the other buffers on its parent net, whose arrival it
# also slows by its own input and wire, so the size that best keeps both is
# taken
set leaf_masters {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
foreach buffer $clock_cells {
    set parent [[$buffer findITerm A] getNet]
    set leaf [[$buffer findITerm Y] getNet]
    set siblings {}
    foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer && [[$iterm getInst] findITerm Y] ne "NULL"} {
            lappend siblings [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    [$buffer findITerm A] disconnect
    estimate_parasitics -placement
    lassign [leaf_arrival $siblings] alone_late alone_early
    [$buffer findITerm A] connect $parent
    set best ""
    foreach base $leaf_masters {
        $buffer swapMaster [$db findMaster ${base}_ASAP7_75t_R]
        estimate_parasitics -placement
        lassign [leaf_arrival [list $leaf]] new_late new_early
        lassign [leaf_arrival $siblings] old_late old_early
        set error [expr {abs($new_late - $old_late) + abs($new_early - $old_early) \
            + abs($old_late - $alone_late) + abs($old_early - $alone_early)}]
        if {$best eq "" || $error < $best_error} {
            set best $base
            set best_error $error
            set best_figures [list $new_late $old_late $alone_late $new_early $old_early $alone_early]
        }
    }
    $buffer swapMaster [$db findMaster ${best}_ASAP7_75t_R]
    puts [format "eco_place: %s as %s arrives at %.1f ps late at slow against %.1f on its siblings (%.1f without it), %.1f early at fast against %.1f (%.1f)" \
        [$buffer getName] $best {*}$best_figures]
}
legalize
check_placement -verbose
global_connect

# Count the start cells that moved
set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lrange $place 0 1]} {
        incr moved
        puts "eco_place: start cell $name moved"
    }
}
puts "eco_place: [llength $added] new cells placed, $moved start cells moved"
if {$moved > 0} {
    utl::error FLW 918 "$moved start cells moved"
}

# Record the new cells and the nets to route
set record [open [file join $::env(RESULTS_DIR) eco_place.txt] w]
foreach inst $clock_cells {
    puts $record "clock [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $added {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
    puts $record "removed $entry"
}
foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} {
        puts $record "net $name"
    }
}
close $record

orfs_write_db [file join $::env(RESULTS_DIR) e2_place.odb]
