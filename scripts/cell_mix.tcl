# Cell mix and utilization

# Limits of the specification
# It gives the utilization at RTL freeze to the whole percent, so half a
# point either way passes
set slvt_limit 25.0
set freeze_target 48.0
set freeze_tolerance 0.5

proc fail {message} {
    puts "cell_mix: FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] == ""} {
        fail "$name is not set"
    }
    return [string trim $::env($name)]
}

proc need_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "cannot read the $what: $path is missing or empty"
    }
}

# Read the sums that the netlist mode writes; lines starting with # are comments
proc read_area {area_file} {
    need_file $area_file "netlist area"
    set channel [open $area_file r]
    set sums [dict create]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[string match "#*" $line]} {
            continue
        }
        if {![regexp {^(\w+) ([0-9.]+)$} $line -> name value]} {
            fail "unparsed line in $area_file: '$line'"
        }
        dict set sums $name $value
    }
    close $channel
    foreach name {cells cell_area macros macro_area} {
        if {![dict exists $sums $name]} {
            fail "$area_file gives no $name"
        }
    }
    return $sums
}

proc platform_lefs {} {
    set folder [file join $::env(FLOW_HOME) platforms asap7 lef]
    set lefs [list [file join $folder asap7_tech_1x_201209.lef]]
    foreach threshold {R L SL} {
        lappend lefs [file join $folder asap7sc7p5t_28_${threshold}_1x_220121a.lef]
    }
    lappend lefs [file join $folder fakeregfile_128x64.lef]
    foreach lef $lefs {
        need_file $lef "cell abstracts"
        read_lef $lef
    }
}

# Read a layout from a database, or from a DEF with the kit's abstracts
proc read_layout {path} {
    need_file $path "layout"
    if {[file extension $path] == ".def"} {
        platform_lefs
        read_def $path
    } else {
        read_db $path
    }
    set block [ord::get_db_block]
    if {$block == "NULL" || [llength [$block getInsts]] == 0} {
        fail "no cells in $path"
    }
    puts "cell_mix: read $path, [llength [$block getInsts]] cells"
    return $block
}

proc microns {block value} {
    set dbu [$block getDbUnitsPerMicron]
    expr {$value / double($dbu) / $dbu}
}

# Sort a cell into macro, tap, physical (fillers and decaps) or logic
proc cell_kind {master} {
    if {[$master isBlock]} {
        return macro
    }
    if {[$master getType] == "CORE_WELLTAP"} {
        return tap
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return logic
        }
    }
    return physical
}

proc flavour {master} {
    set name [$master getName]
    if {[regexp {_ASAP7_\w+_(R|L|SL)$} $name -> suffix]} {
        return [dict get {R RVT L LVT SL SLVT} $suffix]
    }
    fail "cannot tell the threshold flavour of $name"
}

# Sum the cells of the current block by kind and flavour
proc tally {block} {
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [cell_kind $master]
        set key [expr {$kind == "macro" ? "macro" : "$kind [flavour $master]"}]
        set area [microns $block [expr {[$master getWidth] * double([$master getHeight])}]]
        dict update counts $key entry {
            if {![info exists entry]} {
                set entry {0 0.0}
            }
            lassign $entry count total
            set entry [list [incr count] [expr {$total + $area}]]
        }
    }
    return $counts
}

proc sum {counts pattern index} {
    set total 0
    dict for {key entry} $counts {
        if {[string match $pattern $key]} {
            set total [expr {$total + [lindex $entry $index]}]
        }
    }
    return $total
}

proc core_area {block} {
    set core [$block getCoreArea]
    set area [microns $block [expr {[$core dx] * double([$core dy])}]]
    if {$area <= 0} {
        fail "the layout has no core area"
    }
    return $area
}

proc report {path lines} {
    foreach line $lines {
        puts "cell_mix: $line"
    }
    if {$path != ""} {
        file mkdir [file dirname $path]
        set channel [open $path w]
        puts $channel [join $lines "\n"]
        close $channel
    }
}

# The tool's command line takes no script arguments, so the job and its
# inputs come from the environment
set mode [setting CELL_MIX_MODE]
set report_file [expr {[info exists ::env(CELL_MIX_REPORT)] ? $::env(CELL_MIX_REPORT) : ""}]

switch -- $mode {
    final {
        # Count a layout by flavour
        set block [read_layout [setting CELL_MIX_LAYOUT]]
        set counts [tally $block]

        # Table by flavour
        set lines [list [format "%-8s %8s %10s %8s %8s" flavour logic "area um2" taps physical]]
        foreach threshold {RVT LVT SLVT} {
            lappend lines [format "%-8s %8d %10.1f %8d %8d" $threshold \
                [sum $counts "logic $threshold" 0] [sum $counts "logic $threshold" 1] \
                [sum $counts "tap $threshold" 0] [sum $counts "physical $threshold" 0]]
        }
        lappend lines [format "%-8s %8d %10.1f" macro [sum $counts macro 0] [sum $counts macro 1]]

        # SLVT share of the logic cells
        # Taps, fillers and decaps carry no signal and are not counted, nor
        # are the macros; every other standard cell is, the clock tree,
        # repair buffers and tie cells included
        set logic [sum $counts "logic *" 0]
        if {$logic == 0} {
            fail "no logic cells in the layout"
        }
        set slvt [sum $counts "logic SLVT" 0]
        set share [expr {100.0 * $slvt / $logic}]
        lappend lines [format "SLVT share %.1f%% (%d of %d logic cells), limit %.0f%%" $share $slvt $logic $slvt_limit]

        # Utilization: logic cells, taps and macros over the core
        set core [core_area $block]
        set used [expr {[sum $counts "logic *" 1] + [sum $counts "tap *" 1] + [sum $counts macro 1]}]
        set utilization [expr {100.0 * $used / $core}]
        lappend lines [format "utilization %.1f%% (%.1f of %.1f um2 of core)" $utilization $used $core]
        report $report_file $lines
        if {$share > $slvt_limit} {
            fail [format "SLVT share %.1f%% is over the %.0f%% limit" $share $slvt_limit]
        }
        puts "cell_mix: final layout passed"
    }

    netlist {
        # Sum the synthesized netlist, which has no taps yet
        set netlist [setting CELL_MIX_NETLIST]
        set output [setting CELL_MIX_AREA]
        need_file $netlist "netlist"
        platform_lefs
        read_verilog $netlist
        link_design lce
        set block [ord::get_db_block]
        set counts [tally $block]
        set cells [sum $counts "logic *" 0]
        if {$cells == 0} {
            fail "no cells in $netlist"
        }
        if {[sum $counts "tap *" 0] + [sum $counts "physical *" 0] > 0} {
            fail "$netlist holds taps or fillers, so it is no synthesized netlist"
        }
        set lines [list \
            [format "cells %d" $cells] \
            [format "cell_area %.3f" [sum $counts "logic *" 1]] \
            [format "macros %d" [sum $counts macro 0]] \
            [format "macro_area %.3f" [sum $counts macro 1]]]
        file mkdir [file dirname $output]
        set channel [open $output w]
        puts $channel [join $lines "\n"]
        close $channel
        puts [format "cell_mix: %s has %d cells of %.1f um2 and %d macros of %.1f um2" $netlist \
            $cells [sum $counts "logic *" 1] [sum $counts macro 0] [sum $counts macro 1]]
    }

    freeze {
        set netlist [read_area [setting CELL_MIX_AREA]]

        # Only the taps and the core come from the floorplan; its cells are
        # already scan-swapped and tied off, so their area is not the RTL's
        set block [read_layout [setting CELL_MIX_LAYOUT]]
        set counts [tally $block]
        set taps [sum $counts "tap *" 0]
        set tap_area [sum $counts "tap *" 1]
        set core [core_area $block]
        set used [expr {[dict get $netlist cell_area] + [dict get $netlist macro_area] + $tap_area}]
        set utilization [expr {100.0 * $used / $core}]
        set lines [list \
            [format "netlist at RTL freeze cells %d, %.1f um2" [dict get $netlist cells] [dict get $netlist cell_area]] \
            [format "macros %d, %.1f um2" [dict get $netlist macros] [dict get $netlist macro_area]] \
            [format "floorplan taps %d, %.1f um2" $taps $tap_area] \
            [format "core %.1f um2" $core] \
            [format "utilization at RTL freeze %.2f%%, target %.0f%% within %.1f" \
                $utilization $freeze_target $freeze_tolerance]]

        # Give the netlist being laid out on the same floorplan, for information
        if {[info exists ::env(CELL_MIX_RELEASED_AREA)]} {
            set released [read_area [setting CELL_MIX_RELEASED_AREA]]
            set released_used [expr {[dict get $released cell_area] + [dict get $released macro_area] + $tap_area}]
            lappend lines [format "netlist laid out cells %d, %.1f um2, utilization %.2f%% on the same floorplan" \
                [dict get $released cells] [dict get $released cell_area] [expr {100.0 * $released_used / $core}]]
        }
        report $report_file $lines
        if {abs($utilization - $freeze_target) > $freeze_tolerance} {
            fail [format "utilization at RTL freeze %.2f%% lies outside %.1f to %.1f%%" $utilization \
                [expr {$freeze_target - $freeze_tolerance}] [expr {$freeze_target + $freeze_tolerance}]]
        }
        puts "cell_mix: utilization at RTL freeze passed"
    }

    default {
        fail "CELL_MIX_MODE is $mode, not final, netlist or freeze"
    }
}
