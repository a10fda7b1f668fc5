# Floorplan and scan check

# Inputs come from the environment, because the tool's command line takes
# no script arguments: CHECK_DEF, CHECK_CONFIG and CHECK_PINS
set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set pin_file $::env(CHECK_PINS)
set failures 0
source [file join [file dirname [info script]] spare_list.tcl]

proc fail {message} {
    global failures
    puts "check_floorplan: FAIL $message"
    incr failures
}

proc pass {message} {
    puts "check_floorplan: ok   $message"
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "check_floorplan: $failures failures"
        exit 1
    }
    puts "check_floorplan: all checks passed"
    exit 0
}

# Rank a port in the north order: bus, then handshake, data, tag, beats
# and poison, each least significant bit first
set buses {hw_ hr_ mr_ mw_}
set fields {valid ready data tag beats poison}
proc north_rank {pin} {
    global buses fields
    if {![regexp {^(hw_|hr_|mr_|mw_)([a-z]+)(?:\[(\d+)\])?$} $pin -> bus field bit]} {
        return ""
    }
    if {$bit == ""} {
        set bit 0
    }
    return [list [lsearch $buses $bus] [lsearch $fields $field] $bit]
}

proc south_pin {pin} {
    expr {[regexp {^(ring_|scan_)} $pin] || $pin in {mclk mrst_n rclk rrst_n}}
}

# Check the pin order file against the rules
puts "check_floorplan: pin order file $pin_file"
set channel [open $pin_file r]
set planned {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line pin edge layer x y
    set expected [expr {[north_rank $pin] != "" ? "north" : ([south_pin $pin] ? "south" : "none")}]
    if {$edge != $expected} {
        fail "$pin is on the $edge edge in [file tail $pin_file], the rules put it on the $expected edge"
    }
    if {$layer ni {M5 M7}} {
        fail "$pin is on $layer, signal pins stay on M5 or M7"
    }
    dict set planned $pin [list $edge $layer $x]
}
close $channel
set north [lsort -command {apply {{a b} {
    foreach x [north_rank $a] y [north_rank $b] {
        if {$x != $y} {
            return [expr {$x < $y ? -1 : 1}]
        }
    }
    return 0
}}} [lmap pin [dict keys $planned] {expr {[north_rank $pin] != "" ? $pin : [continue]}}]]
set previous ""
set previous_layer ""
foreach pin $north {
    lassign [dict get $planned $pin] edge layer x
    if {$previous != "" && $x <= [lindex [dict get $planned $previous] 2]} {
        fail "$pin lies west of $previous in [file tail $pin_file]"
    }
    if {$layer == $previous_layer} {
        fail "$pin and $previous are both on $layer, north pins alternate between M5 and M7"
    }
    set previous $pin
    set previous_layer $layer
}
if {$failures > 0} {
    finish
}
pass "[llength $north] north pins in bus order, [expr {[dict size $planned] - [llength $north]}] south pins"

# Check the flow's settings
set channel [open $config_file r]
set settings [dict create]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $channel
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
        fail "$name is not set in [file tail $config_file]"
    }
}
set lowest [lsearch $layers [dict get $settings MIN_ROUTING_LAYER]]
set highest [lsearch $layers [dict get $settings MAX_ROUTING_LAYER]]
if {$lowest < 0 || $highest < 0 || $highest > [lsearch $layers M7]} {
    fail "signals may use [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], the limit is M1 to M7"
} else {
    pass "signal routing on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
}

# Read the placed design
set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach threshold {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${threshold}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeregfile_128x64.lef]
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_floorplan: placed design $def_file"

# Hold the outline to twice as wide as tall
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
if {abs($width - 2.0 * $height) > 0.01} {
    fail [format "the die is %.2f by %.2f um, not twice as wide as tall" $width $height]
} else {
    pass [format "die %.2f by %.2f um" $width $height]
}

# Report utilization: cells, taps and macros over the core
# The 48% target holds at RTL freeze; until then the netlist can still move
# by a fifth either way, so only a figure outside 40 to 60% fails: above
# 60% the flow's placement density can't be kept, below 40% the outline
# is larger than the design will grow into
set core_area [expr {[$core dx] * double([$core dy])}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    if {[$master getType] == "BLOCK"} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization < 40.0 || $utilization > 60.0} {
    fail [format "utilization %.1f%% lies outside 40 to 60%%" $utilization]
} else {
    pass [format "utilization %.1f%% of %.0f um2 of core" $utilization [expr {$core_area / $dbu / $dbu}]]
}

# Check every pin against the order file
set seen 0
foreach bterm [$block getBTerms] {
    set pin [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $planned $pin]} {
        fail "$pin is not in the pin order file"
        continue
    }
    lassign [dict get $planned $pin] edge layer x
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin == ""} {
        fail "$pin has no shape"
        continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set placed_layer [[$box getTechLayer] getName]
    set placed_edge [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "side")}]
    if {$placed_edge != $edge || $placed_layer != $layer} {
        fail "$pin lies on the $placed_edge edge on $placed_layer, the order file says $edge on $layer"
    } elseif {abs([$box xCenter] / double($dbu) - $x) > 0.2} {
        fail [format "%s lies at x %.3f um, the order file says %.3f" $pin [expr {[$box xCenter] / double($dbu)}] $x]
    }
    incr seen
}
pass "$seen pins on their edge, layer and place"

# Check the macro pairs
set bus_span {u_uwb hw_ u_rrb hr_ u_crb mr_ u_pwb mw_}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros placed, 8 expected"
}
set pairs [dict create]
foreach inst $macros {
    if {![regexp {(u_uwb|u_rrb|u_crb|u_pwb)\W.*u_ram_(lo|hi)\W} [$inst getName] -> buffer half]} {
        fail "macro [$inst getName] belongs to no buffer"
        continue
    }
    dict set pairs $buffer $half $inst
    set halo [$inst getHalo]
    if {$halo == "NULL"} {
        fail "macro [$inst getName] has no halo"
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$halo != "NULL"
            && [$row_box xMax] > [$box xMin] - [$halo xMin] && [$row_box xMin] < [$box xMax] + [$halo xMax]
            && [$row_box yMax] > [$box yMin] - [$halo yMin] && [$row_box yMin] < [$box yMax] + [$halo yMax]} {
            fail "row [$row getName] runs inside the halo of [$inst getName]"
            break
        }
    }
}
foreach {buffer bus} $bus_span {
    if {![dict exists $pairs $buffer lo] || ![dict exists $pairs $buffer hi]} {
        fail "$buffer has no pair of macros"
        continue
    }
    set ends {}
    foreach half {lo hi} {
        set inst [dict get $pairs $buffer $half]
        set box [$inst getBBox]
        set pin_edge [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
        dict set ends $half [list [$box xMin] [$box xMax] $pin_edge [$inst getOrient]]
    }
    lassign [dict get $ends lo] lo_west lo_east lo_edge lo_orient
    lassign [dict get $ends hi] hi_west hi_east hi_edge hi_orient
    if {$lo_orient == $hi_orient} {
        fail "$buffer macros are both $lo_orient, one must be mirrored"
    }
    set west [expr {$lo_west < $hi_west ? "lo" : "hi"}]
    set east [expr {$west == "lo" ? "hi" : "lo"}]
    if {[lindex [dict get $ends $west] 2] != "east" || [lindex [dict get $ends $east] 2] != "west"} {
        fail "$buffer macro pins don't face the channel between them"
    }
    set channel_width [expr {([lindex [dict get $ends $east] 0] - [lindex [dict get $ends $west] 1]) / double($dbu)}]
    set centre [expr {($lo_west + $hi_east) / 2.0 / $dbu}]
    set bus_pins [lmap pin $north {expr {[string match $bus* $pin] ? [lindex [dict get $planned $pin] 2] : [continue]}}]
    set bus_west [tcl::mathfunc::min {*}$bus_pins]
    set bus_east [tcl::mathfunc::max {*}$bus_pins]
    if {$centre < $bus_west || $centre > $bus_east} {
        fail [format "%s pair centre %.1f um is not under the %s pins (%.1f to %.1f um)" $buffer $centre $bus $bus_west $bus_east]
    } else {
        pass [format "%s pair %s/%s under %s, channel %.2f um" $buffer $lo_orient $hi_orient $bus $channel_width]
    }
}

# Trace the scan chains from scan_in to scan_out, through port buffers,
# the buffer and inverter trees that repair puts on busy nets, and the
# strings of hold buffers in a routed layout
proc chain_next {net port depth} {
    set next {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] == $port} {
            lappend next end
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin == "SI" && [string match SDF* $master]) || ($pin == "D" && [string match DLL* $master])} {
            lappend next $inst
        } elseif {$pin == "A" && [regexp {^(BUF|INV|CKINV|HB)} $master] && $depth < 64} {
            set output [[$inst findITerm Y] getNet]
            if {$output != "NULL"} {
                lappend next {*}[chain_next $output $port [expr {$depth + 1}]]
            }
        }
    }
    return $next
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set complete 0
    while {$length < 100000} {
        set next [chain_next $net $port 0]
        if {[llength $next] != 1} {
            fail "chain $chain breaks after $length flops at net [$net getName] ([llength $next] ways on)"
            break
        }
        if {$next == "end"} {
            set complete 1
            break
        }
        set inst [lindex $next 0]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Q] getNet]
        } else {
            incr length
            set last [$inst getName]
            set net [[$inst findITerm QN] getNet]
        }
    }
    if {!$complete} {
        continue
    }
    if {[string match *first_stage* $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
}
if {[llength $lengths] == 8} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        fail "chain lengths differ: $lengths"
    } else {
        pass "8 scan chains of $shortest to $longest flops"
    }
}

# Check that scan enable reaches every flop through buffers
set open 0
set direct 0
set enable_nets [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[unused_spare [$inst getName]]} {
        incr spare_flops
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net == "NULL"} {
        incr open
    } elseif {[llength [$net getBTerms]] > 0} {
        incr direct
    } else {
        dict incr enable_nets [$net getName]
    }
}
if {$open > 0} {
    fail "$open scan flops have no scan enable"
}
if {$direct > 0} {
    fail "$direct scan flops take scan enable straight from the port"
}
set widest [tcl::mathfunc::max 0 {*}[dict values $enable_nets]]
if {$widest > 64} {
    fail "a scan enable net drives $widest flops, more than 64"
} else {
    pass "scan enable reaches the flops over [dict size $enable_nets] buffered nets of at most $widest loads\
        ($spare_flops unused spare flip-flops left out)"
}

finish
