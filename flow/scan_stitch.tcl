# Scan stitch

set chain_count 8
set segment_size 40
set columns_per_chain 4

set db [ord::get_db]
set block [ord::get_db_block]

# Place the cells once, since the pins were already placed and the flow's
# own placement without them was skipped
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED"} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    puts "scan_stitch: $unplaced cells unplaced, placing them first"
    global_placement -density $::env(PLACE_DENSITY)
}

# Find the clock port behind a clock pin
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == "NULL"} {
            return ""
        }
        set through [$driver findITerm CLK]
        if {$through == "NULL"} {
            set through [$driver findITerm A]
        }
        if {$through == "NULL"} {
            return ""
        }
        set net [$through getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort flops into columns, up one column and down the next, so that a chain
# starts and ends near the south edge where its pins are
proc serpentine {flops columns} {
    set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[centre $flop]}]]
    set per_column [expr {int(ceil([llength $by_x] / double($columns)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer $direction -index 2 $members] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

proc output_net {inst pin} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm == "NULL"} {
        utl::error FLW 731 "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc new_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Sort the scan flops by clock domain
set domains [dict create mclk {} rclk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        utl::error FLW 732 "scan flop [$inst getName] is clocked from '$port', neither mclk nor rclk"
    }
    dict lappend domains $port $inst
}
set mclk_flops [dict get $domains mclk]
set rclk_flops [dict get $domains rclk]
set total [expr {[llength $mclk_flops] + [llength $rclk_flops]}]
puts "scan_stitch: [llength $mclk_flops] mclk and [llength $rclk_flops] rclk scan flops"

# Give every chain the same length, within one flop
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
if {[llength $rclk_flops] >= [lindex $lengths end]} {
    utl::error FLW 733 "the rclk flops ([llength $rclk_flops]) don't fit into the last chain"
}

# Deal the mclk flops out from west to east, the rclk flops last in chain 7
set by_x [lmap entry [lsort -integer -index 1 [lmap flop $mclk_flops {list $flop {*}[centre $flop]}]] {lindex $entry 0}]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [lindex $lengths $chain]
    if {$chain == $chain_count - 1} {
        set size [expr {$size - [llength $rclk_flops]}]
    }
    lappend chains [serpentine [lrange $by_x $first [expr {$first + $size - 1}]] $columns_per_chain]
    incr first $size
}

# Put the ring node's registers last, so that chain 7 always ends in the
# ring node, which is where the crossing list expects scan_out[7] to start
set node_flops {}
set register_flops {}
foreach flop $rclk_flops {
    if {[string match {u_ring_node.*} [$flop getName]]} {
        lappend node_flops $flop
    } else {
        lappend register_flops $flop
    }
}
if {[llength $node_flops] == 0} {
    utl::error FLW 734 "no rclk scan flop of u_ring_node to end chain 7"
}
set rclk_order [concat [serpentine $register_flops 2] [serpentine $node_flops 2]]

# End no chain on the first stage of a synchronizer, whose output would
# then leave the lane unsettled
proc settle_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $order $index] getName]]} {
            break
        }
    }
    if {$index < [llength $order] - 1} {
        set flop [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $flop
    }
    return $order
}

# Stitch scan_in through SI and QN to scan_out
# A segment of 40 SE pins loads its buffer with about 40 fF and 15 to 20 fF
# of wire, which took a BUFx4f to 0.32 ns of slew at SS, the limit, so the
# segments get a BUFx6f. The buffers are kept from repair below
set scan_enable [port_net scan_en]
set segment_master BUFx6f_ASAP7_75t_R
set trunk_master BUFx12f_ASAP7_75t_R
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    set lockup ""
    if {$chain == $chain_count - 1 && [llength $rclk_order] > 0} {
        set rclk_order [settle_end $rclk_order]
    } else {
        set order [settle_end $order]
    }
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
    }
    set parts [list $order]

    # Hold the mclk half's last bit for half a cycle before rclk takes it
    if {$chain == $chain_count - 1 && [llength $rclk_order] > 0} {
        set last [lindex $order end]
        lassign [centre $last] x y
        set lockup [new_cell DLLx1_ASAP7_75t_R scan_lockup_$chain $x $y]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
        set previous [output_net $lockup Q]
        foreach flop $rclk_order {
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop QN]
        }
        set order [concat $order $rclk_order]
        lappend parts $rclk_order
    }

    # Move scan_out onto the last QN, and drop what tied it low
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    $bterm connect $previous
    if {$old_net != "NULL" && [llength [$old_net getBTerms]] == 0} {
        set drivers [lmap iterm [$old_net getITerms] {$iterm getInst}]
        odb::dbNet_destroy $old_net
        foreach driver $drivers {
            set used 0
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
    }

    # Drive the chain's SE pins through its own branch of buffers
    # The nets take names apart from their buffers, since a net named like
    # an instance spoils the reading of extracted parasitics. Segments are cut
    # in each clock's part of the chain alone, because the rclk part lies by
    # the ring, far from where the mclk part ends.
    lassign [centre [lindex $order [expr {[llength $order] / 2}]]] x y
    set trunk [new_cell $trunk_master scan_enable_chain_$chain $x $y]
    [$trunk findITerm A] connect $scan_enable
    set branch [odb::dbNet_create $block scan_enable_chain_${chain}_net]
    [$trunk findITerm Y] connect $branch
    set segment 0
    foreach part $parts {
        for {set start 0} {$start < [llength $part]} {incr start $segment_size} {
            set members [lrange $part $start [expr {$start + $segment_size - 1}]]
            lassign [centre [lindex $members [expr {[llength $members] / 2}]]] x y
            set name scan_enable_${chain}_$segment
            set buffer [new_cell $segment_master $name $x $y]
            [$buffer findITerm A] connect $branch
            set leaf [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm Y] connect $leaf
            foreach flop $members {
                [$flop findITerm SE] connect $leaf
            }
            incr segment
        }
    }
    puts "scan_stitch: chain $chain holds [llength $order] flops[expr {$lockup != "" ? ", the last [llength $rclk_order] on rclk behind a lockup latch" : ""}]"
}

# Clean up dangling tie cells
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        if {$net != "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed > 0} {
    puts "scan_stitch: removed $removed unused tie cells"
}

# Connect the supply pins of the new cells
global_connect

# Keep the new cells from the repair steps, which would otherwise take the
# scan enable buffers out again
foreach inst [$block getInsts] {
    if {[regexp {^scan_(enable|lockup)_} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
