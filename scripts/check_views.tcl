# Hand-off view checks

set root [file dirname [file dirname [file normalize [info script]]]]
set pin_file [file join $root flow pins.txt]
set config_file [file join $root flow config.mk]
source [file join $root flow bump_sites.tcl]
source [file join $root flow die_size.tcl]
set failures 0

proc fail {message} {
    global failures
    puts "check_views: FAIL $message"
    incr failures
}

proc pass {message} {
    puts "check_views: ok   $message"
}

proc finish {what} {
    global failures
    if {$failures > 0} {
        puts "check_views: $what has $failures failures"
        exit 1
    }
    puts "check_views: $what passed"
    exit 0
}

proc read_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
        finish [file tail $path]
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc show {names} {
    set shown [lrange [lsort -dictionary $names] 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

# Signal ports of the design, from the pin order file
proc design_ports {} {
    global pin_file
    set ports [dict create]
    foreach line [split [read_file $pin_file] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        lassign $line pin edge layer x
        dict set ports $pin [list $layer $edge $x]
    }
    if {[dict size $ports] == 0} {
        fail "no ports in $pin_file"
        finish "pin order file"
    }
    return $ports
}

# Read a Liberty file into a dict: cell name, nominal conditions, and for
# each pin its direction and the first entry of each late clock-to-output
# table, by clock
proc read_liberty {path} {
    set model [dict create cell "" pins {} voltage "" temperature ""]
    set stack {}
    set pin ""
    set arc {}
    set table ""
    set number 0
    foreach line [split [read_file $path] "\n"] {
        incr number
        set line [string trim $line]
        if {$line == "" || [string match /\** $line]} {
            continue
        }
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
            lappend stack $group
            switch -- $group {
                cell {
                    dict set model cell $name
                }
                pin {
                    set pin $name
                    dict set model pins $pin direction ""
                    dict set model pins $pin clock false
                    dict set model pins $pin checks 0
                    dict set model pins $pin arcs {}
                }
                timing {
                    set arc [dict create related "" type "" early 0]
                }
                cell_rise - cell_fall {
                    set table $group
                }
            }
            continue
        }
        if {$line == "\}"} {
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$group == "pin"} {
                set pin ""
            } elseif {$group == "timing"} {
                set arc {}
            } elseif {$group in {cell_rise cell_fall}} {
                set table ""
            }
            continue
        }
        if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> name value]} {
            if {[llength $stack] == 1 && $name == "nom_voltage"} {
                dict set model voltage $value
            } elseif {[llength $stack] == 1 && $name == "nom_temperature"} {
                dict set model temperature $value
            } elseif {$pin != "" && [lindex $stack end] == "pin" && $name == "direction"} {
                dict set model pins $pin direction $value
            } elseif {$pin != "" && [lindex $stack end] == "pin" && $name == "clock"} {
                dict set model pins $pin clock $value
            } elseif {$arc != {} && $name == "related_pin"} {
                dict set arc related $value
            } elseif {$arc != {} && $name == "timing_type"} {
                dict set arc type $value
                if {$value == "setup_rising"} {
                    dict set model pins $pin checks 1
                }
            } elseif {$arc != {} && $name == "sdf_cond"} {
                # Early arcs carry a condition; only late arcs are compared
                dict set arc early 1
            }
            continue
        }
        if {[regexp {^values\s*\(\s*"([^"]*)"} $line -> values]} {
            if {$table == "cell_rise" && $arc != {} && [dict get $arc type] == "rising_edge" && ![dict get $arc early]} {
                set first [lindex [split $values ,] 0]
                if {![string is double -strict $first]} {
                    fail "$path line $number: unreadable table entry '$first'"
                } else {
                    dict set model pins $pin arcs [dict get $arc related] $first
                }
            }
            continue
        }
        if {[regexp {^(\w+)\s*\(.*\)\s*;$} $line] || [regexp {^\w+\s*\(\s*[^)]*\)\s*\{?$} $line]} {
            continue
        }
        if {[regexp {^"[^"]*"\s*(,\s*\\|\)\s*;)$} $line]} {
            continue
        }
        fail "$path line $number: unparsed line '$line'"
    }
    if {[llength $stack] != 0} {
        fail "$path ends inside [join $stack { }]"
    }
    return $model
}

proc check_liberty {path corner} {
    set model [read_liberty $path]
    set ports [design_ports]
    if {[dict get $model cell] != "lce"} {
        fail "$path has cell '[dict get $model cell]', not lce"
    } else {
        pass "$path has cell lce"
    }
    set pins [dict get $model pins]
    set missing [lmap port [dict keys $ports] {expr {[dict exists $pins $port] ? [continue] : $port}}]
    set extra [lmap pin [dict keys $pins] {expr {[dict exists $ports $pin] ? [continue] : $pin}}]
    if {[llength $missing] > 0} {
        fail "[llength $missing] ports have no pin in $path: [show $missing]"
    }
    if {[llength $extra] > 0} {
        fail "[llength $extra] pins of $path are no port of the design: [show $extra]"
    }
    if {[llength $missing] == 0 && [llength $extra] == 0} {
        pass "all [dict size $ports] ports are pins"
    }

    # Look for both clocks
    foreach clock {mclk rclk} {
        if {![dict exists $pins $clock clock] || ![string is true -strict [dict get $pins $clock clock]]} {
            fail "$clock is no clock pin in $path"
        }
    }

    # Count timed inputs and outputs
    # Constant outputs and inputs held by case analysis have no arc, so
    # they are only listed
    foreach {direction what} {input "setup check" output "clock-to-output arc"} {
        set timed 0
        set untimed {}
        dict for {pin data} $pins {
            if {[dict get $data direction] != $direction || [string is true -strict [dict get $data clock]]} {
                continue
            }
            if {[dict get $data checks] || [dict size [dict get $data arcs]] > 0} {
                incr timed
            } else {
                lappend untimed $pin
            }
        }
        if {$timed == 0} {
            fail "no ${direction} of $path has a $what"
        } else {
            pass "$timed ${direction}s have a $what"
        }
        if {[llength $untimed] > 0} {
            puts "check_views: note [llength $untimed] ${direction}s have none: [show $untimed]"
        }
    }

    # Hold the nominal conditions to the corner
    # The slow corner is SS at 0.63 V and 100 C; the fast one only needs
    # a higher supply, which check_corners compares
    set voltage [dict get $model voltage]
    set temperature [dict get $model temperature]
    if {![string is double -strict $voltage] || ![string is double -strict $temperature]} {
        fail "$path gives no nominal voltage or temperature"
    } elseif {$corner == "slow" && (abs($voltage - 0.63) > 1e-6 || abs($temperature - 100.0) > 1e-6)} {
        fail "$path is at $voltage V and $temperature C, the slow corner is 0.63 V and 100 C"
    } else {
        pass "$corner corner at $voltage V and $temperature C"
    }
    return $model
}

# The slow clock-to-output must lie above the fast one at every output;
# a fast view written with the slow corner loaded fails here
proc check_corners {slow_path fast_path} {
    set slow [check_liberty $slow_path slow]
    set fast [check_liberty $fast_path fast]
    if {[dict get $slow voltage] != "" && [dict get $fast voltage] != ""
        && [dict get $fast voltage] <= [dict get $slow voltage]} {
        fail "the fast view's supply [dict get $fast voltage] V is not above the slow view's [dict get $slow voltage] V"
    }
    set compared 0
    set ratios {}
    dict for {pin data} [dict get $slow pins] {
        if {![dict exists $fast pins $pin arcs]} {
            continue
        }
        dict for {clock slow_delay} [dict get $data arcs] {
            if {![dict exists $fast pins $pin arcs $clock]} {
                fail "$pin has an arc from $clock only in the slow view"
                continue
            }
            set fast_delay [dict get $fast pins $pin arcs $clock]
            incr compared
            if {$slow_delay <= $fast_delay} {
                fail "$pin: slow clock-to-output $slow_delay is not above fast $fast_delay"
            } else {
                lappend ratios [expr {$slow_delay / $fast_delay}]
            }
        }
    }
    if {$compared == 0} {
        fail "no clock-to-output arc to compare between $slow_path and $fast_path"
    } elseif {[llength $ratios] == $compared} {
        pass [format "slow clock-to-output above fast at all %d arcs, %.2f to %.2f times" \
            $compared [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
    }
}

# Read the abstract: size, pins with their layers and rectangles
proc check_lef {path} {
    set ports [design_ports]
    set macro ""
    set size {}
    set pins [dict create]
    set pin ""
    set layer ""
    set in_obstruction 0
    foreach line [split [read_file $path] "\n"] {
        set line [string trim $line]
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set macro $name
        } elseif {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^PIN\s+(\S+)} $line -> name]} {
            set pin $name
            dict set pins $pin [dict create use SIGNAL shapes {}]
        } elseif {$pin != "" && [regexp {^END\s+(\S+)} $line -> name] && $name == $pin} {
            set pin ""
        } elseif {$pin != "" && [regexp {^USE\s+(\w+)} $line -> use]} {
            dict set pins $pin use $use
        } elseif {[regexp {^OBS\M} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && $line == "END"} {
            set in_obstruction 0
        } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> name]} {
            set layer $name
        } elseif {$pin != "" && [regexp {^RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            dict with pins $pin {
                lappend shapes [list $layer $x1 $y1 $x2 $y2]
            }
        }
    }
    if {$macro != "lce"} {
        fail "$path describes '$macro', not lce"
    }
    if {[catch {die_size $::config_file} size_of_die]} {
        fail $size_of_die
        return
    }
    lassign $size_of_die die_width die_height
    if {[llength $size] != 2 || abs([lindex $size 0] - $die_width) > 0.001 || abs([lindex $size 1] - $die_height) > 0.001} {
        fail "$path has size '$size', the die is $die_width by $die_height um"
    } else {
        pass "macro lce of $die_width by $die_height um"
    }

    # Every port as a pin on its planned layer, edge and place
    set missing {}
    set misplaced {}
    dict for {port plan} $ports {
        lassign $plan planned_layer edge x
        if {![dict exists $pins $port]} {
            lappend missing $port
            continue
        }
        set shapes [dict get $pins $port shapes]
        set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        lassign [lindex $shapes 0] layer x1 y1 x2 y2
        set on_edge [expr {$edge == "north" ? abs($y2 - $die_height) < 0.001 : abs($y1) < 0.001}]
        if {$layers != [list $planned_layer] || !$on_edge || abs(($x1 + $x2) / 2.0 - $x) > 0.2} {
            lappend misplaced [format "%s on %s at x %.3f" $port [join $layers /] [expr {($x1 + $x2) / 2.0}]]
        }
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] ports have no PIN in $path: [show $missing]"
    }
    if {[llength $misplaced] > 0} {
        fail "[llength $misplaced] pins are not where the pin order file puts them: [show $misplaced]"
    }
    set signal_pins [lmap pin [dict keys $pins] {expr {[dict get $pins $pin use] in {POWER GROUND} ? [continue] : $pin}}]
    set extra [lmap pin $signal_pins {expr {[dict exists $ports $pin] ? [continue] : $pin}}]
    if {[llength $extra] > 0} {
        fail "[llength $extra] signal pins of $path are no port of the design: [show $extra]"
    }
    if {[llength $missing] == 0 && [llength $misplaced] == 0 && [llength $extra] == 0} {
        pass "all [dict size $ports] ports are pins on their planned layer, edge and place"
    }

    # Supply pins: each bump site needs an M9 shape of its net under its pad
    # Bump pads are 16 um square
    set pad_half 8.0
    foreach {net use} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $net]} {
            fail "$net has no PIN in $path"
            continue
        }
        if {[dict get $pins $net use] != $use} {
            fail "$net is USE [dict get $pins $net use], not $use"
        }
        set landed 0
        set sites 0
        foreach {site_net x y} [bump_sites $die_width $die_height] {
            if {$site_net != $net} {
                continue
            }
            incr sites
            set found 0
            foreach shape [dict get $pins $net shapes] {
                lassign $shape layer x1 y1 x2 y2
                if {$layer == "M9" && $x2 > $x - $pad_half && $x1 < $x + $pad_half
                    && $y2 > $y - $pad_half && $y1 < $y + $pad_half} {
                    set found 1
                    break
                }
            }
            if {$found} {
                incr landed
            } else {
                fail "$net has no M9 shape at the bump at ($x, $y)"
            }
        }
        if {$sites == 0} {
            fail "no bump sites for $net on a die of $die_width by $die_height um"
        } elseif {$landed == $sites} {
            pass "$net pin on M9 at $landed bumps, [llength [dict get $pins $net shapes]] shapes"
        }
    }
}

# Read the netlist's module header and port declarations
proc check_netlist {path} {
    set ports [design_ports]
    set text [read_file $path]
    if {![regexp {\mmodule\s+lce\s*\(} $text]} {
        fail "$path has no module lce"
        return
    }
    if {![regexp {\mendmodule\s*$} $text]} {
        fail "$path does not end with endmodule"
    }
    set declared [dict create]
    foreach {all direction range names} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);} $text] {
        foreach name [split $names ,] {
            set name [string trim $name]
            if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set declared "$name\[$bit\]" $direction
                }
            } else {
                dict set declared $name $direction
            }
        }
    }
    set missing [lmap port [dict keys $ports] {expr {[dict exists $declared $port] ? [continue] : $port}}]
    set extra [lmap port [dict keys $declared] {expr {[dict exists $ports $port] ? [continue] : $port}}]
    if {[llength $missing] > 0} {
        fail "[llength $missing] ports are not declared in $path: [show $missing]"
    }
    if {[llength $extra] > 0} {
        fail "[llength $extra] ports of $path are not in the pin order file: [show $extra]"
    }
    if {[llength $missing] == 0 && [llength $extra] == 0} {
        pass "all [dict size $ports] ports declared"
    }
    set instances [regexp -all -line {^\s*(?!module\M)[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text]
    set physical [regexp -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s} $text]
    if {$instances == 0} {
        fail "$path has no cell instances"
    } else {
        pass "$instances cell instances"
    }
    if {$physical > 0} {
        fail "$path holds $physical tap, filler or decap cells"
    }
}

proc check_spef {path} {
    set text [read_file $path]
    if {![regexp -line {^\*SPEF\s} $text]} {
        fail "$path has no *SPEF header"
    }
    if {![regexp -line {^\*DESIGN\s+"?lce"?\s*$} $text]} {
        fail "$path is not for design lce"
    }
    set nets [regexp -all -line {^\*D_NET\s} $text]
    set ends [regexp -all -line {^\*END\s*$} $text]
    if {$nets == 0} {
        fail "$path has no nets"
    } elseif {$ends != $nets} {
        fail "$path has $nets nets but $ends ends, so it is cut short"
    } else {
        pass "$nets nets with parasitics"
    }
}

# Check the stream's header, its top structure and the closing record
proc check_gds {path} {
    if {![file isfile $path] || [file size $path] < 8} {
        fail "$path is missing or empty"
        return
    }
    set channel [open $path rb]
    set head [read $channel 4]
    seek $channel -4 end
    set tail [read $channel 4]
    close $channel
    if {$head != "\x00\x06\x00\x02"} {
        fail "$path does not start with a stream header"
    }
    if {$tail != "\x00\x04\x04\x00"} {
        fail "$path does not end with the end-of-library record"
    }
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string first "\x00\x08\x06\x06lce\x00" $data] < 0} {
        fail "$path has no structure named lce"
    } else {
        pass "structure lce in [file size $path] bytes"
    }
}

# Check one view, or the two Liberty corners against each other
lassign $argv kind first second
switch -- $kind {
    lef {
        check_lef $first
    }
    liberty {
        check_liberty $first $second
    }
    corners {
        check_corners $first $second
    }
    netlist {
        check_netlist $first
    }
    spef {
        check_spef $first
    }
    gds {
        check_gds $first
    }
    default {
        fail "kind '$kind' is not lef, liberty, corners, netlist, spef or gds"
    }
}
finish "$kind [file tail $first]"
