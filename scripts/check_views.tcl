# Hand-off view checks

set root [file dirname [file dirname [file normalize [info script]]]]
set pin_file [file join $root flow pins.txt]
set config_file [file join $root flow config.mk]
source [file join $root flow bump_sites.tcl]
source [file join $root flow die_size.tcl]
source [file join $root scripts spare_list.tcl]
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
    set model [dict create library "" cell "" pins {} voltage "" temperature ""]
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
                library {
                    dict set model library $name
                }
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

proc check_liberty {path corner {mode func} {grade lce}} {
    if {$mode ni {func shift}} {
        fail "mode '$mode' is not func or shift"
        return
    }
    set model [read_liberty $path]
    set ports [design_ports]
    if {[dict get $model cell] != "lce"} {
        fail "$path has cell '[dict get $model cell]', not lce"
    } else {
        pass "$path has cell lce"
    }

    # Name each mode's library apart, so that a top can load both; each
    # speed grade has functional models of its own, named after its
    # configuration, and the shift models serve both grades
    set library [expr {$mode == "func" ? "${grade}_$corner" : "lce_${mode}_$corner"}]
    if {[dict get $model library] != $library} {
        fail "$path has library '[dict get $model library]', the $mode model's is $library"
    } else {
        pass "library $library"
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

    # Scan shift needs every chain's ends timed
    if {$mode == "shift"} {
        set untimed {}
        set chain_ends 0
        dict for {port plan} $ports {
            if {[string match {scan_in\[*} $port]} {
                set timed [expr {[dict exists $pins $port checks] && [dict get $pins $port checks]}]
            } elseif {[string match {scan_out\[*} $port]} {
                set timed [expr {[dict exists $pins $port arcs] && [dict size [dict get $pins $port arcs]] > 0}]
            } else {
                continue
            }
            incr chain_ends
            if {!$timed} {
                lappend untimed $port
            }
        }
        if {$chain_ends == 0} {
            fail "the pin order file has no scan ports"
        } elseif {[llength $untimed] > 0} {
            fail "scan ports without a setup check or clock-to-output arc in $path: [show $untimed]"
        } else {
            pass "all $chain_ends scan ports have a setup check or a clock-to-output arc"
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
proc check_corners {slow_path fast_path {mode func} {grade lce}} {
    set slow [check_liberty $slow_path slow $mode $grade]
    set fast [check_liberty $fast_path fast $mode $grade]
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

# Read the scan chain view and hold it to the netlist's scan flops
proc check_scan {path netlist} {
    set ports [design_ports]
    set text [read_file $path]
    set lines [split $text "\n"]
    if {![regexp {^#.*generated by make } [lindex $lines 0]]} {
        fail "$path does not begin by naming the make target that wrote it"
    }
    set chains {}
    set length 0
    foreach line $lines {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        lassign $line chain scan_in scan_out flops latches inversions polarity
        if {![string is integer -strict $chain] || ![string is integer -strict $flops] || $flops <= 0
            || ![string is integer -strict $inversions]} {
            fail "$path has an unreadable line '$line'"
            continue
        }
        lappend chains $chain
        incr length $flops
        if {$scan_in != "scan_in\[$chain\]" || ![dict exists $ports $scan_in]} {
            fail "chain $chain starts at '$scan_in', not at the port scan_in\[$chain\]"
        }
        if {$scan_out != "scan_out\[$chain\]" || ![dict exists $ports $scan_out]} {
            fail "chain $chain ends at '$scan_out', not at the port scan_out\[$chain\]"
        }
        set expected [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
        if {$polarity != $expected} {
            fail "chain $chain has $inversions inversions but is marked '$polarity'"
        }
    }

    # Eight chains, numbered from 0
    set count 8
    set numbers {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend numbers $chain
    }
    if {[lsort -integer $chains] != $numbers} {
        fail "$path holds chains [join [lsort -integer $chains] {, }], not 0 to [expr {$count - 1}]"
    } else {
        pass "$count chains from scan_in to scan_out"
    }

    # Together the chains hold every scan flop of the netlist but the
    # unused spares
    set flops 0
    set spare_flops 0
    foreach {line name} [regexp -all -inline -line {^\s*SDF\w*\s+(\S+)\s*\(} [read_file $netlist]] {
        if {[unused_spare [string trimleft $name \\]]} {
            incr spare_flops
        } else {
            incr flops
        }
    }
    if {$flops == 0} {
        fail "$netlist has no scan flops"
    } elseif {$length != $flops} {
        fail "the chains hold $length flops, $netlist has $flops scan flops"
    } else {
        pass "the chains hold all $flops scan flops of $netlist, whose $spare_flops unused spare flip-flops are on none"
    }
}

# Read the grid view, then hold it to the grid script, the bump sites and
# the limits
proc check_grid {path} {
    global root config_file
    set straps [dict create]
    set vias [dict create]
    set bumps [dict create]
    set supply ""
    set ir_limit ""
    set die {}
    set core {}
    foreach line [split [read_file $path] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            die {
                set die [lrange $fields 1 2]
            }
            core {
                set core [lrange $fields 1 4]
            }
            supply {
                if {[lindex $fields 1] == "VDD"} {
                    set supply [lindex $fields 2]
                }
            }
            ir_limit {
                set ir_limit [lindex $fields 1]
            }
            strap {
                lassign $fields - layer net direction width spacing pitch first last count
                dict set straps $layer $net [dict create direction $direction width $width spacing $spacing \
                    pitch $pitch first $first last $last count $count]
            }
            via {
                lassign $fields - lower upper net count array width height x_pitch y_pitch
                dict set vias "$lower $upper" $net [dict create count $count x_pitch $x_pitch y_pitch $y_pitch]
            }
            bump {
                lassign $fields - net x y pad count redrawn x1 y1 x2 y2
                dict set bumps [format "%.3f %.3f" $x $y] [dict create net $net pad $pad count $count \
                    landing [list $x1 $y1 $x2 $y2] centres [lrange $fields 11 end]]
            }
            default {
                fail "$path has an unknown line '$line'"
            }
        }
    }

    # Die, supply and limit
    lassign [die_size $config_file] die_width die_height
    if {[llength $die] != 2 || abs([lindex $die 0] - $die_width) > 0.001 || abs([lindex $die 1] - $die_height) > 0.001} {
        fail "$path has die '$die', the flow's is $die_width by $die_height um"
    }
    if {![string is double -strict $supply] || $supply <= 0} {
        fail "$path gives no supply voltage for VDD"
    }
    set limits [read_file [file join $root signoff lce.limits.toml]]
    if {![regexp -line {^\s*ir_drop_pct\s*=\s*(\S+)} $limits -> limit]} {
        fail "no ir_drop_pct in the limits"
    } elseif {![string is double -strict $ir_limit] || abs($ir_limit - $limit) > 1e-6} {
        fail "$path gives an IR limit of '$ir_limit' %, the limits give $limit %"
    } else {
        pass "VDD at $supply V, IR limit $ir_limit %"
    }
    if {[llength $core] != 4} {
        fail "$path gives no core area"
        return
    }

    # Straps as the grid script sets them
    set script [read_file [file join $root flow grid.tcl]]
    set layers 0
    foreach {all options} [regexp -all -inline -line {^\s*add_pdn_stripe\s+(.*)$} $script] {
        set settings [dict create -spacing ""]
        foreach {name value} [string map {-followpins {}} $options] {
            dict set settings $name $value
        }
        set layer [dict get $settings -layer]
        incr layers
        if {![dict exists $straps $layer VDD] || ![dict exists $straps $layer VSS]} {
            fail "$layer lacks the straps of VDD or VSS in $path"
            continue
        }
        set firsts {}
        foreach net {VDD VSS} {
            set strap [dict get $straps $layer $net]
            foreach {name key} {-width width -pitch pitch -spacing spacing} {
                set planned [dict get $settings $name]
                if {$planned != "" && abs([dict get $strap $key] - $planned) > 0.0015} {
                    fail "$layer $net has $key [dict get $strap $key], the grid script gives $planned"
                }
            }
            lappend firsts [dict get $strap first]
        }
        set edge [expr {[dict get $straps $layer VDD direction] == "vertical" ? [lindex $core 0] : [lindex $core 1]}]
        set offset [expr {[tcl::mathfunc::min {*}$firsts] - $edge}]
        if {abs($offset - [dict get $settings -offset]) > 0.0015} {
            fail [format "%s straps start %.3f um into the core, the grid script gives %s" $layer $offset \
                [dict get $settings -offset]]
        }
    }
    if {$layers == 0} {
        fail "no add_pdn_stripe in the grid script"
    } else {
        pass "$layers layers of straps checked against the grid script"
    }

    # Vias through every layer that the grid script joins
    set joins 0
    foreach {all lower upper rest} [regexp -all -inline -line \
        {^\s*add_pdn_connect\s+-grid\s+core\s+-layers\s+\{(M\d)\s+(M\d)\}(.*)$} $script] {
        incr joins
        for {set level [string range $lower 1 end]} {$level < [string range $upper 1 end]} {incr level} {
            set pair "M$level M[expr {$level + 1}]"
            foreach net {VDD VSS} {
                if {![dict exists $vias $pair $net] || [dict get $vias $pair $net count] == 0} {
                    fail "$net has no vias from M$level to M[expr {$level + 1}] in $path"
                }
            }
        }
        if {[regexp {\-cut_pitch\s+(\S+)} $rest -> cut_pitch]} {
            foreach net {VDD VSS} {
                if {![dict exists $vias "$lower $upper" $net]} {
                    continue
                }
                foreach axis {x_pitch y_pitch} {
                    set pitch [dict get $vias "$lower $upper" $net $axis]
                    if {$pitch != "-" && abs($pitch - $cut_pitch) > 0.0015} {
                        fail "$net cuts from $lower to $upper stand $pitch apart, the grid script gives $cut_pitch"
                    }
                }
            }
        }
    }
    if {$joins == 0} {
        fail "no add_pdn_connect of the core grid in the grid script"
    } else {
        pass "vias of $joins joins checked against the grid script"
    }

    # Each bump site lands on every M9 strap under its pad, all of its net
    set m9_centres {}
    foreach net {VDD VSS} {
        if {![dict exists $straps M9 $net]} {
            fail "no M9 straps of $net in $path"
            return
        }
        set strap [dict get $straps M9 $net]
        for {set index 0} {$index < [dict get $strap count]} {incr index} {
            lappend m9_centres [expr {[dict get $strap first] + $index * [dict get $strap pitch]}]
        }
    }
    set sites 0
    set landed 0
    foreach {net x y} [bump_sites $die_width $die_height] {
        incr sites
        set key [format "%.3f %.3f" $x $y]
        if {![dict exists $bumps $key]} {
            fail "no bump at ($x, $y) in $path"
            continue
        }
        set bump [dict get $bumps $key]
        set half [expr {[dict get $bump pad] / 2.0}]
        set expected [lsort -real [lmap centre $m9_centres {expr {abs($centre - $x) <= $half ? $centre : [continue]}}]]
        set centres [lsort -real [dict get $bump centres]]
        set matched [expr {[llength $centres] == [llength $expected]}]
        foreach centre $centres planned $expected {
            if {$matched && abs($centre - $planned) > 0.0015} {
                set matched 0
            }
        }
        lassign [dict get $bump landing] x1 y1 x2 y2
        if {[dict get $bump net] != $net} {
            fail "the bump at ($x, $y) is [dict get $bump net], the site is $net"
        } elseif {!$matched} {
            fail "the $net bump at ($x, $y) lands on [llength $centres] straps, the pad covers [llength $expected]"
        } elseif {$y1 > $y - $half + 0.0015 || $y2 < $y + $half - 0.0015} {
            fail "the $net bump at ($x, $y) lands from y $y1 to $y2, short of its pad"
        } else {
            incr landed
        }
    }
    if {[dict size $bumps] != $sites} {
        fail "$path lists [dict size $bumps] bumps, the die has $sites sites"
    }
    if {$sites > 0 && $landed == $sites} {
        pass "all $sites bumps land on every M9 strap under their pads"
    }
}

# Hold a constraint view to plain SDC, with each port delay's clock and
# reference pin written out
proc check_sdc {path} {
    set commands {
        create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
        set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
        set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency
        set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc
        set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
        set_max_transition set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions
        set_output_delay set_propagated_clock set_sense set_timing_derate set_units
    }
    set text [read_file $path]
    set lines [split $text "\n"]
    if {![regexp {^# (Functional|Scan shift) mode at (SS|TT|FF), mclk period [0-9.]+ ps, generated by make \S+ from \S+ and \S+$} \
        [lindex $lines 0]]} {
        fail "$path does not begin with its mode, corner and mclk period, and the make target, constraint file and\
            database that wrote it"
    }

    # Machine paths, even in comments
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {(?:^|[\s\{"'])(/\w[^\s\}"']*/[^\s\}"']*)} $line -> machine_path]} {
            fail "line $number names the path $machine_path"
        }
    }

    # Read the commands, joined over their lines
    global failures
    set earlier $failures
    set count 0
    set delays 0
    set references [dict create]
    set command ""
    set number 0
    foreach line $lines {
        incr number
        if {$command == "" && [regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {$command == ""} {
            set first $number
        }
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        set current [string trim $command]
        set command ""
        incr count

        regexp {^(\S+)} $current -> name
        if {$name == "source"} {
            fail "line $first sources [lindex [split $current] 1]"
        } elseif {$name ni $commands} {
            fail "line $first calls $name, which is not an SDC command"
        }
        if {[regexp {at_mean_arrival} $current]} {
            fail "line $first calls at_mean_arrival"
        }
        if {[regexp {clock_tree_built} $current]} {
            fail "line $first tests clock_tree_built"
        }
        if {[regexp {(?:^|[\s\[])(?:\{\*\})?\$\w+} $current variable]} {
            fail "line $first uses the variable [string trim $variable]"
        }

        # Each port delay names its clock, and a reference pin by its full name
        if {$name in {set_input_delay set_output_delay}} {
            incr delays
            if {![regexp {\s-clock\s+(\w+)} $current -> clock]} {
                fail "line $first gives a port delay without its clock"
                continue
            }
            if {[regexp {\s-reference_pin\s} $current]} {
                if {![regexp {\s-reference_pin\s+\[get_pins\s+\{([^\}\*\?]+)\}\]} $current -> pin]} {
                    fail "line $first gives a reference pin that is not one full pin name"
                    continue
                }
                dict lappend references $clock $pin
            }
        }
    }
    if {$command != ""} {
        fail "$path ends inside a command that begins on line $first"
    }
    if {$count == 0} {
        fail "$path holds no commands"
    } elseif {$failures == $earlier} {
        pass "$count commands, all SDC"
    }

    # One reference pin for each clock
    set named 0
    dict for {clock pins} $references {
        set distinct [lsort -unique $pins]
        incr named [llength $pins]
        if {[llength $distinct] > 1} {
            fail "$clock port delays count from [llength $distinct] reference pins: [show $distinct]"
        } else {
            pass "$clock port delays count from [lindex $distinct 0]"
        }
    }
    if {$failures == $earlier} {
        pass "$delays port delays, $named of them from a reference pin"
    }
}

# Check one view, or the two Liberty corners against each other
lassign $argv kind first second third fourth
switch -- $kind {
    lef {
        check_lef $first
    }
    liberty {
        check_liberty $first $second {*}$third {*}$fourth
    }
    corners {
        check_corners $first $second {*}$third {*}$fourth
    }
    scan {
        check_scan $first $second
    }
    grid {
        check_grid $first
    }
    netlist {
        check_netlist $first
    }
    spef {
        check_spef $first
    }
    sdc {
        check_sdc $first
    }
    gds {
        check_gds $first
    }
    default {
        fail "kind '$kind' is not lef, liberty, corners, netlist, spef, sdc, gds, scan or grid"
    }
}
finish "$kind [file tail $first]"
