#!/usr/bin/env tclsh
# Bump feed points for sign-off

source [file join [file dirname [info script]] bump_sites.tcl]

set config_file signoff/lce_common.toml
if {[llength $argv] > 0} {
    set config_file [lindex $argv 0]
}
source [file join [file dirname [info script]] die_size.tcl]
lassign [die_size [file join [file dirname [info script]] config.mk]] die_width die_height

# A bump's pad reaches every M9 strap under it, so each bump feeds one point
# on each of the seven straps that the landing gives it, at the site's height
# The straps are centred every 2.5 um, one of them on the site
set strap_pitch 2.5
set straps_a_side 3

# List each net's bumps as feed points on M9
set lines {}
foreach net {VDD VSS} {
    set points {}
    foreach {site_net x y} [bump_sites $die_width $die_height] {
        if {$site_net != $net} {
            continue
        }
        for {set strap -$straps_a_side} {$strap <= $straps_a_side} {incr strap} {
            lappend points [format {["M9", %.1f, %.1f]} [expr {$x + $strap * $strap_pitch}] $y]
        }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
}

# Replace the feed points in the power section, or add the section
set channel [open $config_file r]
set text [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set output {}
set section ""
set written 0
foreach line $text {
    if {[regexp {^\s*\[+([^\]]+)\]+\s*$} $line -> name]} {
        if {$section == "power" && !$written} {
            lappend output {*}$lines
            set written 1
        }
        set section $name
    }
    if {$section == "power" && [regexp {^\s*sources\.} $line]} {
        continue
    }
    lappend output $line
}
if {$section == "power" && !$written} {
    lappend output {*}$lines
    set written 1
}
if {!$written} {
    lappend output "" "# Bumps, one feed point each on M9" "\[power\]" {*}$lines
}
set channel [open $config_file w]
puts $channel [join $output "\n"]
close $channel
puts "power_sources: feed points of [expr {[llength [bump_sites $die_width $die_height]] / 3}] bumps written to $config_file"
