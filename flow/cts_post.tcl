# Clock tree completion

source [file join [file dirname [info script]] cts_reports.tcl]

# Time the built tree, with port budgets from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(LCE_SDC)
estimate_parasitics -placement

# List the nets of a clock's tree that carry it ungated and uninverted,
# each with the pin that drives it
proc open_tree_nets {port} {
    set block [ord::get_db_block]
    set start [[$block findBTerm $port] getNet]
    set queue [list $start 0]
    set found {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set flip $inverted
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set flip [expr {!$inverted}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                lappend queue [$output getNet] $flip
                if {!$flip} {
                    lappend found [$output getNet] $output
                }
            }
        }
    }
    return $found
}

# Delay the ring clock to the main clock's insertion
# Scan shift times both clocks as one, so the ring registers that feed
# mclk registers and scan_out would miss hold by the difference of the trees
set main_late [lindex [register_latency mclk] 5]
set ring_buffers {}
for {set step 0} {$step < 24} {incr step} {
    set ring_late [lindex [register_latency rclk] 5]
    if {$ring_late > $main_late - 10.0} {
        break
    }
    lappend ring_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets rclk] \
        -buffer_name rclk_delay -net_name rclk_delay_net]
    estimate_parasitics -placement
}
if {[llength $ring_buffers] > 0} {
    set_dont_touch $ring_buffers
}
puts [format "cts_post: rclk delayed by %d buffers, mean arrival %.1f ps against %.1f on mclk" \
    [llength $ring_buffers] $ring_late $main_late]

# Hang each macro on the register tree at least about 40 ps ahead of the
# registers that drive it, which meets its 50 ps hold without delay cells.
# Each macro gets a buffer of its own, because its two clock pins load
# 50 fF and would slow the branch that they joined. Arrivals are the slow
# corner's, where the tree's delays are longest
set lead 40.0
set reach 20.0
set buffer_cell BUFx10_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set open_nets [open_tree_nets mclk]
set macros [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]]

# Choose the latest candidate net that is not later than the target, or
# the earliest one if all are later; a macro clocked further ahead loses
# only setup on its write side, which has room to spare
proc tap_ahead {candidates target} {
    set ahead ""
    set later ""
    foreach {net arrival} $candidates {
        if {$arrival <= $target + 5.0} {
            if {$ahead eq "" || $arrival > $ahead_arrival} {
                set ahead $net
                set ahead_arrival $arrival
            }
        } elseif {$later eq "" || $arrival < $later_arrival} {
            set later $net
            set later_arrival $arrival
        }
    }
    return [expr {$ahead ne "" ? $ahead : $later}]
}

foreach macro $macros {
    set inst [$block findInst $macro]

    # Find the registers that drive the macro
    set starts [macro_drivers $macro]

    # Aim at the mean arrival of those registers less the lead
    set arrival_sum 0.0
    foreach pin $starts {
        set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
    }
    set target [expr {$arrival_sum / max(1, [llength $starts]) - $lead}]

    # Take the open tree's nets that reach near the macro's clock pins,
    # each with the arrival at its load nearest to them
    set pin_box [[$inst findITerm wclk] getBBox]
    set candidates {}
    foreach {net driver} $open_nets {
        set nearest ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set box [$load getBBox]
            set distance [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double($dbu)}]
            if {$distance <= $reach && ($nearest eq "" || $distance < $nearest_distance)} {
                set nearest $load
                set nearest_distance $distance
            }
        }
        if {$nearest ne ""} {
            lappend candidates $net [get_property [get_pins [$nearest getName]] arrival_max_rise]
        }
    }
    if {[llength $candidates] == 0} {
        foreach entry $::macro_clock_pins {
            lassign $entry name pin original
            if {$name eq $macro} {
                [$inst findITerm $pin] connect [$block findNet $original]
            }
        }
        puts "cts_post: $macro has no register tree within $reach um, left on its clock port"
        continue
    }

    # Drive both clock pins from a buffer beside them, on the latest net
    # that is still ahead of the aim once the buffer's delay is added. The
    # pins load the buffer heavily, so its delay is first taken as 60 ps
    # and then measured, and its input moves while that points elsewhere
    set macro_box [$inst getBBox]
    set side [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] ? -1.5 : 1.5}]
    set location [list [expr {[$pin_box xMin] / double($dbu) + $side}] [expr {[$pin_box yMin] / double($dbu)}]]
    set tap [tap_ahead $candidates [expr {$target - 60.0}]]
    set clock_pins {}
    foreach entry $::macro_clock_pins {
        lassign $entry name pin original
        if {$name eq $macro} {
            [$inst findITerm $pin] connect $tap
            lappend clock_pins $macro/$pin
        }
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $clock_pins] \
        -buffer_name macro_clock -net_name macro_clock_net -location $location]
    set buffer_input [[$block findInst [get_full_name $buffer]] findITerm A]
    estimate_parasitics -placement
    set macro_arrival [get_property [get_pins [lindex $clock_pins 0]] arrival_max_rise]
    for {set round 0} {$round < 3} {incr round} {
        set buffer_delay [expr {$macro_arrival - [dict get $candidates $tap]}]
        set better [tap_ahead $candidates [expr {$target - $buffer_delay}]]
        if {$better eq $tap} {
            break
        }
        $buffer_input connect $better
        estimate_parasitics -placement
        set tap $better
        set macro_arrival [get_property [get_pins [lindex $clock_pins 0]] arrival_max_rise]
    }
    set_dont_touch $buffer
    puts [format "cts_post: %s on %s, %.1f ps against %.1f aimed, %d driving registers" \
        $macro [$tap getName] $macro_arrival $target [llength $starts]]
}
estimate_parasitics -placement

# Report the tree and the macros' worst paths before repair
stage_report 4_1_cts_tree
set macro_report [file join $::env(REPORTS_DIR) 4_1_cts_macros.rpt]
file delete $macro_report
foreach macro $macros {
    report_checks -path_delay min -corner fast -to [get_pins $macro/*] -format end >> $macro_report
    report_checks -path_delay max -corner slow -to [get_pins $macro/*] -format end >> $macro_report
    report_checks -path_delay max -corner slow -from [get_pins $macro/*] -format end >> $macro_report
}

# Repair setup and hold at both corners, then legalize
set before [llength [$block getInsts]]
repair_timing_helper -setup_margin 10

# Repair hold between the two clocks as scan shift times it
# Shift runs mclk and rclk in phase, while the functional constraints drop
# hold between them, so the crossings into the synchronizers would keep only
# what the two trees happen to leave. Both modes check hold on the same edge
unset_path_exceptions -hold -from [get_clocks mclk] -to [get_clocks rclk]
unset_path_exceptions -hold -from [get_clocks rclk] -to [get_clocks mclk]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_false_path -hold -from [get_clocks mclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks mclk]
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
puts "cts_post: repair added [expr {[llength [$block getInsts]] - $before}] cells"
global_connect
estimate_parasitics -placement
stage_report 4_cts
