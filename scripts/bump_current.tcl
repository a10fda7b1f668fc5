# Bump currents from the IR run

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow bump_sites.tcl]
source [file join $root flow die_size.tcl]

proc fail {message} {
    puts "bump_current: FAIL $message"
    exit 1
}

if {[llength $argv] < 5} {
    fail "usage: tclsh scripts/bump_current.tcl IR_FOLDER SETTINGS SUPPLY OUTPUT NET..."
}
set nets [lassign $argv folder settings supply output]
if {![string is double -strict $supply] || $supply <= 0} {
    fail "supply '$supply' is not a voltage"
}
lassign [die_size [file join $root flow config.mk]] die_width die_height

# Read the feed points that the IR run was given, from the settings and the
# file that they include
set text ""
set files [list $settings]
while {[llength $files] > 0} {
    set files [lassign $files path]
    if {![file isfile $path]} {
        fail "no settings file $path"
    }
    set channel [open $path r]
    set content [read $channel]
    close $channel
    append text $content "\n"
    # include names one file, or a list of them
    foreach {all value} [regexp -all -inline -line {^\s*include\s*=\s*(.+)$} $content] {
        foreach {quoted included} [regexp -all -inline {"([^"]+)"} $value] {
            lappend files [file join $root $included]
        }
    }
}

# Bump pads are 16 um square, and the run feeds each point over a square as
# wide as the 1.5 um M9 strap
set pad_half 8.0
set feed_half 0.75

set lines {}
set failures 0
foreach net $nets {
    set log [file join $folder $net.log]
    set table [file join $folder $net.current.csv]
    foreach path [list $log $table] {
        if {![file isfile $path] || [file size $path] == 0} {
            fail "$path is missing or empty"
        }
    }

    # Read the run's total power
    set channel [open $log r]
    set report [read $channel]
    close $channel
    if {![regexp -line {^Total power\s*:\s*(\S+)\s*W} $report -> watts] || ![string is double -strict $watts]} {
        fail "$log gives no total power"
    }

    # Give each feed point to the bump whose pad it lies under
    set sites {}
    foreach {site_net x y} [bump_sites $die_width $die_height] {
        if {$site_net == $net} {
            lappend sites [list $x $y]
        }
    }
    set pattern [format {^\s*sources\.%s\s*=\s*(\[.*\])\s*$} $net]
    if {![regexp -line $pattern $text -> list]} {
        fail "$settings gives no feed points for $net"
    }
    set feeds [lrepeat [llength $sites] {}]
    foreach {all layer x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $list] {
        set found -1
        set index 0
        foreach site $sites {
            lassign $site site_x site_y
            if {abs($x - $site_x) <= $pad_half && abs($y - $site_y) <= $pad_half} {
                set found $index
            }
            incr index
        }
        if {$layer != "M9" || $found < 0} {
            fail "the $net feed point on $layer at ($x, $y) lies under no $net bump"
        }
        lset feeds $found [concat [lindex $feeds $found] [list [list $x $y]]]
    }

    # Sum the branch currents that leave each bump's feed nodes
    # M9 carries no cell load, so what leaves those nodes is what the bump
    # brings in, and branches inside the pad cancel
    set current [lrepeat [llength $sites] 0.0]
    set channel [open $table r]
    gets $channel header
    if {![string match "Node0 Layer,*Current" $header]} {
        fail "$table does not start with the branch current header"
    }
    set branches 0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amperes
        incr branches
        set ends {}
        foreach layer [list $layer0 $layer1] x [list $x0 $x1] y [list $y0 $y1] {
            set found -1
            if {$layer == "M9"} {
                set index 0
                foreach points $feeds {
                    foreach point $points {
                        lassign $point feed_x feed_y
                        if {abs($y - $feed_y) <= $feed_half && abs($x - $feed_x) <= $feed_half} {
                            set found $index
                            break
                        }
                    }
                    if {$found >= 0} {
                        break
                    }
                    incr index
                }
            }
            lappend ends $found
        }
        lassign $ends first second
        if {$first == $second} {
            continue
        }
        foreach end $ends {
            if {$end >= 0} {
                lset current $end [expr {[lindex $current $end] + $amperes}]
            }
        }
    }
    close $channel
    puts "bump_current: $net, $branches branches read from $table"

    # The bumps together must bring the run's whole current
    set total [expr {[tcl::mathop::+ {*}$current] * 1000.0}]
    set expected [expr {$watts / $supply * 1000.0}]
    foreach site $sites amperes $current {
        lassign $site x y
        lappend lines [format "bump %s %7.3f %7.3f %7.3f" $net $x $y [expr {$amperes * 1000.0}]]
    }
    lappend lines [format "total %s %7.3f %7.3f" $net $total $expected]
    if {abs($total - $expected) > 0.01 * $expected} {
        puts [format "bump_current: FAIL %s bumps bring %.3f mA, the run's %.1f mW at %s V draw %.3f mA" \
            $net $total [expr {$watts * 1000.0}] $supply $expected]
        incr failures
    } else {
        puts [format "bump_current: %s bumps bring %.3f mA, %.2f%% off the run's total" $net $total \
            [expr {abs($total - $expected) / $expected * 100.0}]]
    }
}
if {$failures > 0} {
    exit 1
}

# Write the currents
set channel [open $output w]
puts $channel "# Bump currents at the workload's power, generated by make view-ir from the IR run in $folder"
puts $channel "# Each is the sum of the run's branch currents out of the M9 nodes that hold the bump's feed points"
puts $channel "# bump net site_x site_y current_mA"
puts $channel "# total net sum_mA run_power_over_supply_mA"
puts $channel [join $lines "\n"]
close $channel
puts "bump_current: wrote $output"
