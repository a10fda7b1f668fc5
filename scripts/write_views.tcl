# Hand-off views

# The tool's command line takes no script arguments, so VIEW and the other
# inputs come from the environment, one view a session
proc fail {message} {
    puts "write_views: FAIL $message"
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
        fail "$what $path is missing or empty"
    }
}

# Convert database units to microns
proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Take the value that occurs most often, the first of equals in dictionary order
proc most_common {values} {
    set counts [dict create]
    foreach value $values {
        dict incr counts $value
    }
    set best ""
    set best_count 0
    foreach value [lsort -dictionary [dict keys $counts]] {
        if {[dict get $counts $value] > $best_count} {
            set best $value
            set best_count [dict get $counts $value]
        }
    }
    return $best
}

# Read a setting of the form name = number from a TOML file
proc toml_number {path name} {
    need_file $path "settings"
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set pattern [format {^\s*%s\s*=\s*(\S+)} $name]
    if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
        fail "no number for $name in $path"
    }
    return $value
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Remove the indent that all lines of a block share
proc dedent {text} {
    set lines [split $text "\n"]
    set indent ""
    foreach line $lines {
        if {[string trim $line] == ""} {
            continue
        }
        regexp {^\s*} $line lead
        if {$indent == "" || [string length $lead] < $indent} {
            set indent [string length $lead]
        }
    }
    return [join [lmap line $lines {string range $line $indent end}] "\n"]
}

# Rewrite constraint commands as plain SDC. A variable is written out where
# it is used, and a condition gives way to its body when it holds on this
# layout, or is dropped with it
proc plain_sdc {text} {
    global budgets values
    set lines {}
    set command ""
    foreach line [split $text "\n"] {

        # Keep comments and blank lines
        if {$command == "" && [regexp {^\s*(#|$)} $line]} {
            lappend lines $line
            continue
        }

        append command $line
        if {![info complete $command]} {
            append command "\n"
            continue
        }
        set whole $command
        set current [string trim $command]
        set command ""

        # Drop the helper and the variables
        if {[regexp {^source\s+(\S+)$} $current -> path]} {
            if {![file isfile $path] || ![regexp -line {^\s*proc\s+at_mean_arrival\M} [read_text $path]]} {
                fail "the constraints source $path, which the view can't carry"
            }
            lappend lines "# Each reference pin below is the register clock pin nearest the mean" \
                "# arrival of its clock at this corner on the routed layout"
            continue
        }
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $current -> name clock]} {
            continue
        }
        if {[regexp {^set\s+(\w+)\s+(\[get_\w+\s[^\n]*\]|[\w.]+)$} $current -> name value]} {
            dict set values $name $value
            continue
        }

        # A value from the environment, such as the grade's mclk period, is
        # written out as it is in this session
        if {[regexp {^set\s+(\w+)\s+\$::env\((\w+)\)$} $current -> name variable]} {
            if {![info exists ::env($variable)] || ![regexp {^[\w.]+$} $::env($variable)]} {
                fail "the constraints read $variable from the environment, which is not set to a plain value"
            }
            dict set values $name $::env($variable)
            continue
        }

        # Keep the body of a condition that holds on the routed layout
        if {[regexp {^if\s} $current]} {
            if {![string is list $current] || [llength $current] != 3} {
                fail "only a plain if can be resolved, not '[lindex [split $current "\n"] 0]'"
            }
            lassign $current - condition body
            if {[uplevel #0 [list expr $condition]]} {
                lappend lines {*}[plain_sdc [dedent [string trim $body "\n"]]]
            } else {
                puts "write_views: '$condition' is false on this layout, so its commands are left out"
            }
            continue
        }

        # Write out each variable in place
        set names [regexp -all -inline {(?:^|[\s\[])(?:\{\*\})?\$(\w+)} $current]
        set replacements {}
        foreach {match name} $names {
            if {[dict exists $budgets $name]} {
                lappend replacements "\{*\}\$$name" [dict get $budgets $name]
            } elseif {[dict exists $values $name]} {
                lappend replacements "\$$name" [dict get $values $name]
            } else {
                fail "the constraints use \$$name, which the view can't resolve: $current"
            }
        }
        set replacements [lsort -stride 2 -decreasing -command {apply {{a b} {
            expr {[string length $a] - [string length $b]}}}} $replacements]
        set written [string map $replacements $whole]
        if {[regexp {\$\w} [regsub -all {\[get_pins \{[^\}]*\}\]} $written {}]]} {
            fail "a variable is left in '$written'"
        }
        lappend lines $written
    }
    return $lines
}

# Check the common inputs
set view [setting VIEW]
set database [setting VIEW_DB]
set output [setting VIEW_OUTPUT]
need_file $database "database"
if {[info exists ::env(VIEW_THREADS)]} {
    set_thread_count $::env(VIEW_THREADS)
}
file delete -force $output
file mkdir [file dirname $output]

switch -- $view {
    lef {
        # Read the layout
        read_db $database
        puts "write_views: abstract of $database"

        # Block every layer in use over the whole outline, so that the top
        # routes nothing across the block and only reaches its pins
        write_abstract_lef -bloat_occupied_layers $output
    }

    netlist {
        # Read the layout
        read_db $database
        puts "write_views: netlist of $database"

        # Leave out taps, fillers and decaps, which have only supply pins
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signals 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        incr signals
                    }
                }
                if {$signals == 0} {
                    lappend physical [$master getName]
                }
            }
        }
        # Write the netlist
        puts "write_views: [llength $physical] physical-only cell types left out"
        write_verilog -remove_cells $physical $output
    }

    spef {
        set corner [setting VIEW_CORNER]
        set rules [setting VIEW_RULES]
        set model [setting VIEW_RC_MODEL]
        set lefs [setting VIEW_LEFS]
        set libraries [setting VIEW_LIBS]
        set rc_settings [setting VIEW_RC]
        need_file $rules "extraction rules"
        need_file $rc_settings "RC settings"

        # Read the layout as DEF, with the corner's libraries for the units of the RC settings
        foreach lef $lefs {
            need_file $lef "LEF"
            read_lef $lef
        }
        suppress_message STA 1212
        foreach library $libraries {
            need_file $library "cell library"
            read_liberty $library
        }
        read_def $database

        # Give the cut layers the platform's via resistances
        source $rc_settings
        set cuts {}
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] == "CUT" && [$layer getResistance] > 0} {
                lappend cuts "[$layer getName] [format %.1f [$layer getResistance]]"
            }
        }
        if {[llength $cuts] == 0} {
            fail "$rc_settings gives no cut layer a resistance"
        }
        puts "write_views: via resistances from $rc_settings, in ohms: [join $cuts {, }]"

        # Extract with the corner's model
        puts "write_views: extracting $database for the $corner corner, model $model of $rules"
        define_process_corner -ext_model_index $model $corner
        extract_parasitics -ext_model_file $rules
        write_spef $output
    }

    liberty {
        set corner [setting VIEW_CORNER]
        set libraries [setting VIEW_LIBS]
        set parasitics [setting VIEW_SPEF]
        set constraints [setting VIEW_SDC]
        set work [setting VIEW_WORK]
        need_file $parasitics "parasitics"
        need_file $constraints "constraints"

        # Read only this corner's libraries, because with both corners in one
        # session the fast model takes the slow clock-to-output
        foreach library $libraries {
            need_file $library "cell library"
            read_liberty $library
        }
        puts "write_views: [llength $libraries] libraries of the $corner corner"

        # Read the layout and its parasitics
        read_db $database
        read_spef $parasitics
        puts "write_views: parasitics from $parasitics"

        # Copy the constraints without set_driving_cell, because the model
        # would add the clock port's driver to every arc
        set channel [open $constraints r]
        set lines [split [read $channel] "\n"]
        close $channel
        set kept {}
        set dropped 0
        foreach line $lines {
            if {[regexp {^\s*set_driving_cell\M} $line]} {
                if {[regexp {\\\s*$} $line]} {
                    fail "a set_driving_cell line in $constraints goes on to the next line"
                }
                incr dropped
                continue
            }
            lappend kept $line
        }
        file mkdir $work
        set filtered [file join $work [file rootname [file tail $constraints]]_$corner.sdc]
        set channel [open $filtered w]
        puts -nonewline $channel [join $kept "\n"]
        close $channel
        puts "write_views: $dropped set_driving_cell lines dropped into $filtered"

        # Propagate the routed clock tree
        set ::clock_tree_built 1
        read_sdc $filtered
        set_propagated_clock [all_clocks]

        # Name the library after the file, so that each mode's models differ
        write_timing_model -library_name [file rootname [file tail $output]] -cell_name lce $output
    }

    sdc {
        set mode [setting VIEW_MODE]
        set corner [setting VIEW_CORNER]
        set constraints [setting VIEW_SDC]
        set libraries [setting VIEW_LIBS]
        set parasitics [setting VIEW_SPEF]
        set mode_names {func Functional shift "Scan shift"}
        if {![dict exists $mode_names $mode]} {
            fail "VIEW_MODE is $mode, not func or shift"
        }
        if {$corner ni {SS TT FF}} {
            fail "VIEW_CORNER is $corner, not SS, TT or FF"
        }
        need_file $constraints "constraints"
        need_file $parasitics "parasitics"

        # Load only this corner, because sign-off resolves each corner's
        # reference pins in a session of its own
        foreach library $libraries {
            need_file $library "cell library"
            read_liberty $library
        }
        puts "write_views: [llength $libraries] libraries of the $corner corner"
        if {[file extension $database] == ".def"} {
            foreach lef [setting VIEW_LEFS] {
                need_file $lef "LEF"
                read_lef $lef
            }
            read_def $database
        } else {
            read_db $database
        }
        read_spef $parasitics
        puts "write_views: parasitics of $corner from $parasitics"

        # Find the budgets that the helper resolves
        set text [read_text $constraints]
        set calls [regexp -all -line {at_mean_arrival} $text]
        set budget_clocks [dict create]
        foreach {all name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
            dict set budget_clocks $name $clock
        }
        if {[dict size $budget_clocks] != $calls} {
            fail "$constraints calls at_mean_arrival $calls times, [dict size $budget_clocks] of them as 'set NAME \[at_mean_arrival CLOCK\]'"
        }

        # Read the constraints with the routed clock tree
        set ::clock_tree_built 1
        uplevel #0 [list source $constraints]

        # Take each reference pin as the constraints got it
        set budgets [dict create]
        dict for {name clock} $budget_clocks {
            set words [set ::$name]
            if {[llength $words] != 4 || [lindex $words 0] != "-clock" || [lindex $words 1] != $clock
                || [lindex $words 2] != "-reference_pin"} {
                fail "at_mean_arrival $clock gives '$words', not -clock $clock -reference_pin PIN"
            }
            set pin [get_full_name [lindex $words 3]]
            dict set budgets $name "-clock $clock -reference_pin \[get_pins \{$pin\}\]"
            puts "write_views: $clock counts from $pin at $corner"
        }

        # Write the constraints out as plain SDC
        set values [dict create]
        set lines [plain_sdc $text]
        set channel [open $output w]
        set period [expr {[info exists ::env(LCE_MCLK_PERIOD)] ? "mclk period $::env(LCE_MCLK_PERIOD) ps" : "mclk period unset"}]
        puts $channel "# [dict get $mode_names $mode] mode at $corner, $period, generated by make view-sdc from $constraints and $database"
        puts $channel ""
        puts -nonewline $channel [join $lines "\n"]
        close $channel
    }

    grid {
        set supply [setting VIEW_SUPPLY]
        set limits [setting VIEW_LIMITS]
        if {![string is double -strict $supply] || $supply <= 0} {
            fail "VIEW_SUPPLY is '$supply', not a voltage"
        }
        set ir_limit [toml_number $limits ir_drop_pct]
        set root [file dirname [file dirname [file normalize [info script]]]]
        source [file join $root flow bump_sites.tcl]

        # Take the pad size from the landing script
        set channel [open [file join $root flow bumps.tcl] r]
        set landing_script [read $channel]
        close $channel
        if {![regexp -line {^set pad_size\s+(\S+)} $landing_script -> pad_size]} {
            fail "no pad_size in flow/bumps.tcl"
        }

        # Read the layout
        read_db $database
        set block [ord::get_db_block]
        set ::dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set die_width [microns [$die dx]]
        set die_height [microns [$die dy]]
        set core [$block getCoreArea]
        puts "write_views: grid of $database"

        # Sort the supply wires into straps by layer and centre line, and the
        # vias by the layers they join
        # The short DRCFILL patches on M3 and M4 only carry the stacked vias
        # from M2 to M5, so they are no straps
        array set length {}
        array set widths {}
        array set span {}
        array set direction {}
        array set vias {}
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            if {$net == "NULL"} {
                fail "no net $net_name in $database"
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        set via [$box getBlockVia]
                        if {$via == "NULL"} {
                            set via [$box getTechVia]
                        }
                        set cuts {}
                        foreach shape [$via getBoxes] {
                            if {[[$shape getTechLayer] getType] == "CUT"} {
                                lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                            }
                        }
                        set columns [lsort -integer -unique [lmap cut $cuts {lindex $cut 0}]]
                        set rows [lsort -integer -unique [lmap cut $cuts {lindex $cut 1}]]
                        set pitches {}
                        foreach positions [list $columns $rows] {
                            if {[llength $positions] > 1} {
                                lappend pitches [microns [expr {[lindex $positions 1] - [lindex $positions 0]}]]
                            } else {
                                lappend pitches -
                            }
                        }
                        lassign [lindex $cuts 0] x1 y1 x2 y2
                        set pair "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
                        lappend vias($pair,$net_name) [format "%dx%d %s %s %s %s" [llength $rows] [llength $columns] \
                            [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]] {*}$pitches]
                        continue
                    }
                    if {[$box getWireShapeType] ni {STRIPE FOLLOWPIN}} {
                        continue
                    }
                    set layer [[$box getTechLayer] getName]
                    if {[$box getDY] > [$box getDX]} {
                        set direction($layer) vertical
                        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                        set width [$box getDX]
                        set from [$box yMin]
                        set to [$box yMax]
                    } else {
                        set direction($layer) horizontal
                        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                        set width [$box getDY]
                        set from [$box xMin]
                        set to [$box xMax]
                    }
                    if {![info exists length($layer,$centre,$net_name)]} {
                        set length($layer,$centre,$net_name) 0
                    }
                    incr length($layer,$centre,$net_name) [expr {$to - $from}]
                    lappend widths($layer,$net_name) $width
                    if {![info exists span($layer)]} {
                        set span($layer) [list $from $to]
                    }
                    lassign $span($layer) low high
                    set span($layer) [list [expr {min($low, $from)}] [expr {max($high, $to)}]]
                }
            }
        }

        # Give each centre line to the net that holds most of its length
        array set owner {}
        foreach key [array names length] {
            lassign [split $key ,] layer centre net_name
            set other [expr {$net_name == "VDD" ? "VSS" : "VDD"}]
            set other_length 0
            if {[info exists length($layer,$centre,$other)]} {
                set other_length $length($layer,$centre,$other)
            }
            if {$length($key) > $other_length || ($length($key) == $other_length && $net_name == "VDD")} {
                set owner($layer,$centre) $net_name
            }
        }

        # Measure each layer's straps, from the bottom of the stack up
        set strap_lines {}
        foreach tech_layer [[[ord::get_db] getTech] getLayers] {
            set layer [$tech_layer getName]
            if {![info exists direction($layer)]} {
                continue
            }
            set centres {}
            foreach key [array names owner "$layer,*"] {
                lappend centres [list [lindex [split $key ,] 1] $owner($key)]
            }
            set centres [lsort -integer -index 0 $centres]
            set layer_lines {}
            set spacings {}
            foreach net_name {VDD VSS} {
                set own {}
                set gaps {}
                set width [most_common $widths($layer,$net_name)]
                foreach entry $centres {
                    lassign $entry centre net
                    if {$net != $net_name} {
                        continue
                    }
                    lappend own $centre

                    # Gap to the next strap of the other net, edge to edge
                    foreach later [lrange $centres [expr {[lsearch -exact $centres $entry] + 1}] end] {
                        if {[lindex $later 1] != $net_name} {
                            lappend gaps [expr {[lindex $later 0] - $centre - $width}]
                            break
                        }
                    }
                }
                if {[llength $own] == 0} {
                    continue
                }
                set steps [lmap previous [lrange $own 0 end-1] next [lrange $own 1 end] {expr {$next - $previous}}]
                set pitch [expr {[llength $steps] > 0 ? [most_common $steps] : 0}]
                if {[llength $gaps] > 0} {
                    lappend spacings [most_common $gaps]
                }
                lassign $span($layer) from to
                lappend layer_lines [list $layer $net_name $direction($layer) [microns $width] [microns $pitch] \
                    [microns [lindex $own 0]] [microns [lindex $own end]] [llength $own] [microns $from] [microns $to]]
            }

            # Take the gap within a VDD and VSS pair, the smaller of the two
            set spacing -
            if {[llength $spacings] > 0} {
                set spacing [microns [tcl::mathfunc::min {*}$spacings]]
            }
            foreach entry $layer_lines {
                lassign $entry layer net_name direction_name width pitch first last count from to
                lappend strap_lines [format "strap %-3s %s %-10s %6s %6s %6s %8s %8s %4d %8s %8s" $layer $net_name \
                    $direction_name $width $spacing $pitch $first $last $count $from $to]
            }
        }

        # Count the vias between each pair of layers
        set via_lines {}
        foreach key [lsort -dictionary [array names vias]] {
            lassign [split $key ,] pair net_name
            lassign $pair bottom top
            lassign [most_common $vias($key)] cut_array cut_width cut_height x_pitch y_pitch
            lappend via_lines [format "via   %-3s %-3s %s %6d %7s %6s %6s %6s %6s" $bottom $top $net_name \
                [llength $vias($key)] $cut_array $cut_width $cut_height $x_pitch $y_pitch]
        }

        # Find the supply pin that lands on each bump site
        set bump_lines {}
        foreach {site_net x y} [bump_sites $die_width $die_height] {
            set site_x [expr {round($x * $::dbu)}]
            set site_y [expr {round($y * $::dbu)}]
            set landing {}
            foreach net_name {VDD VSS} {
                set bterm [$block findBTerm $net_name]
                if {$bterm == "NULL"} {
                    continue
                }
                foreach pin [$bterm getBPins] {
                    set boxes [$pin getBoxes]
                    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
                    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
                    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
                    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
                    if {$site_x > $x1 && $site_x < $x2 && $site_y > $y1 && $site_y < $y2} {
                        set landing [list $net_name $boxes $x1 $y1 $x2 $y2]
                    }
                }
            }
            if {$landing == {}} {
                lappend bump_lines [format "bump  %-4s %8.3f %8.3f %6.3f 0 0" none $x $y $pad_size]
                continue
            }
            lassign $landing net_name boxes x1 y1 x2 y2
            set centres [lsort -integer [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]]
            set redrawn 0
            foreach centre $centres {
                if {[info exists owner(M9,$centre)] && $owner(M9,$centre) != $net_name} {
                    incr redrawn
                }
            }
            lappend bump_lines [format "bump  %-4s %8.3f %8.3f %6.3f %d %d %8s %8s %8s %8s %s" $net_name $x $y $pad_size \
                [llength $centres] $redrawn [microns $x1] [microns $y1] [microns $x2] [microns $y2] \
                [join [lmap centre $centres {microns $centre}] " "]]
        }

        # Write the view
        set channel [open $output w]
        puts $channel "# Power grid of lce, generated by make view-grid from $database"
        puts $channel "# Lengths in um, measured from the die's lower-left corner"
        puts $channel ""
        puts $channel "die $die_width $die_height"
        puts $channel "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
        puts $channel "supply VDD $supply V"
        puts $channel "supply VSS 0 V"
        puts $channel "# Static drop allowed on each rail at the workload's power"
        puts $channel [format "ir_limit %s %% %.1f mV" $ir_limit [expr {$ir_limit * $supply * 10.0}]]
        puts $channel ""
        puts $channel "# layer net direction width gap pitch first_centre last_centre count from to"
        puts $channel [join $strap_lines "\n"]
        puts $channel ""
        puts $channel "# lower upper net count cut_array cut_width cut_height cut_pitch_x cut_pitch_y"
        puts $channel [join $via_lines "\n"]
        puts $channel ""
        puts $channel "# net site_x site_y pad straps redrawn landing_x1 landing_y1 landing_x2 landing_y2 strap_centres"
        puts $channel [join $bump_lines "\n"]
        close $channel
        puts "write_views: [llength $strap_lines] strap sets, [llength $via_lines] via sets, [llength $bump_lines] bumps"
    }

    default {
        fail "VIEW is $view, not grid, lef, liberty, netlist, sdc or spef"
    }
}

# Check the written file
need_file $output "written $view view"
puts "write_views: wrote $output ([file size $output] bytes)"
