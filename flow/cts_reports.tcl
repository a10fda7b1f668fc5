# Stage reports

# Read worst and total slack of one corner from its endpoint list
proc corner_slack {path_delay corner} {
    set scratch [file join $::env(OBJECTS_DIR) endpoints_${path_delay}_$corner.txt]
    report_checks -path_delay $path_delay -corner $corner -format end \
        -group_path_count 1000000 -endpoint_path_count 1 > $scratch
    set channel [open $scratch r]
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split [read $channel] "\n"] {
        if {![regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    close $channel
    return [list $worst $total $failing]
}

# Count the buffers and the widest net of the scan enable tree
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set buffers 0
    set widest 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    return [list $buffers $widest]
}

# Sum the cell area over the core, fill and macros apart
proc cell_utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
        if {[$master getType] eq "BLOCK"} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    return [list $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Find the spread and mean of one clock's arrival at the flip-flops, late
# at the slow corner and early at the fast one; the clock gates' own early
# pins and the macros are left out
proc register_latency {clock} {
    set flops [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF*"]
    set late {}
    set early {}
    foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
        # A spare flip-flop's clock pin is tied and has no clock
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0 || [get_property [lindex $clocks 0] name] ne $clock} {
            continue
        }
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set count [llength $late]
    set late_mean [expr {[tcl::mathop::+ {*}$late] / max(1, $count)}]
    set early_mean [expr {[tcl::mathop::+ {*}$early] / max(1, $count)}]
    set late [lsort -real $late]
    set early [lsort -real $early]
    return [list [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end] $count $late_mean $early_mean]
}

# Find the clock pins of the registers that drive a macro
proc macro_drivers {macro} {
    set block [ord::get_db_block]
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction==input"]
    set starts {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            continue
        }
        lappend starts $pin
    }
    return $starts
}

# Report how far each macro is clocked ahead of the registers that drive it
proc macro_clock_lead {stage} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set macro [$inst getName]
        set starts [macro_drivers $macro]
        set late 0.0
        set early 0.0
        foreach pin $starts {
            set late [expr {$late + [get_property $pin arrival_max_rise]}]
            set early [expr {$early + [get_property $pin arrival_min_rise]}]
        }
        set count [expr {max(1, [llength $starts])}]
        set clock_pin [get_pins $macro/wclk]
        lappend lines [format "%s: %s clocked %.1f ps ahead at slow, %.1f at fast" $stage $macro \
            [expr {$late / $count - [get_property $clock_pin arrival_max_rise]}] \
            [expr {$early / $count - [get_property $clock_pin arrival_min_rise]}]]
    }
    return $lines
}

# Write setup at the slow corner, hold at the fast one, the clocks and the area
proc stage_report {stage} {
    set report [file join $::env(REPORTS_DIR) ${stage}_timing.rpt]
    lassign [corner_slack max slow] setup_wns setup_tns setup_failing
    lassign [corner_slack min fast] hold_wns hold_tns hold_failing
    lassign [scan_enable_tree] scan_buffers scan_fanout
    lassign [cell_utilization] cells cell_area utilization
    lassign [register_latency mclk] slow_first slow_last fast_first fast_last flops
    lassign [lrange [register_latency rclk] 4 6] ring_flops ring_slow ring_fast
    set lines [list \
        [format "%s: setup at slow WNS %.1f TNS %.1f (%d failing)" $stage $setup_wns $setup_tns $setup_failing] \
        [format "%s: hold at fast WNS %.1f TNS %.1f (%d failing)" $stage $hold_wns $hold_tns $hold_failing] \
        [format "%s: %d cells, %.1f um2, utilization %.1f%% with macros" $stage $cells $cell_area $utilization] \
        [format "%s: flip-flop clock arrival %.1f to %.1f ps late at slow, %.1f to %.1f early at fast (%d mclk flops)" \
            $stage $slow_first $slow_last $fast_first $fast_last $flops] \
        [format "%s: rclk mean arrival %.1f ps at slow, %.1f at fast (%d flops)" $stage $ring_slow $ring_fast $ring_flops] \
        [format "%s: scan_en tree of %d buffers, largest fanout %d" $stage $scan_buffers $scan_fanout]]
    lappend lines {*}[macro_clock_lead $stage]
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    close $channel
    foreach line $lines {
        puts $line
    }

    report_clock_latency -corner slow >> $report
    report_clock_latency -corner fast >> $report
    report_clock_skew -corner slow >> $report
    report_clock_skew -hold -corner fast >> $report
    report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 >> $report
    report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew -corner slow
    report_clock_skew -hold -corner fast
}
