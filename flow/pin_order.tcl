#!/usr/bin/env tclsh
# Pin order

# North buses take a quarter of the edge each, west to east, and their pins
# alternate between M5 and M7 so that each layer sees every second pin
source [file join [file dirname [info script]] die_size.tcl]
lassign [die_size [file join [file dirname [info script]] config.mk]] die_width die_height
set north_pitch 0.32
set south_pitch 1.0
set south_first 49.0

# Snap a position to a layer track
proc on_track {layer x} {
    set tracks {M5 {0.012 0.048} M7 {0.016 0.064}}
    lassign [dict get $tracks $layer] offset pitch
    set index [expr {round(($x - $offset) / $pitch)}]
    return [format %.3f [expr {$offset + $index * $pitch}]]
}

# Expand a bus, least significant bit first
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# List the north groups
set north_groups [list \
    [concat hw_valid hw_ready [bus hw_data 128] [bus hw_tag 16] [bus hw_beats 2]] \
    [concat hr_valid hr_ready [bus hr_data 128] [bus hr_tag 16] [bus hr_beats 2] hr_poison] \
    [concat mr_valid mr_ready [bus mr_data 128] [bus mr_tag 16] [bus mr_beats 2]] \
    [concat mw_valid mw_ready [bus mw_data 128] [bus mw_tag 16] [bus mw_beats 2]]]

# List the south pins
set south_pins [concat \
    ring_in_valid [bus ring_in 16] ring_out_valid [bus ring_out 16] \
    scan_en [bus scan_in 8] [bus scan_out 8] \
    mclk mrst_n rclk rrst_n]

set output_file [file join [file dirname [info script]] pins.txt]
if {[llength $argv] > 0} {
    set output_file [lindex $argv 0]
}
set channel [open $output_file w]
puts $channel "# Written by flow/pin_order.tcl (make pins) from the die size in flow/config.mk"
puts $channel "# pin edge layer x_um y_um"

# Centre each group on its quarter of the north edge
set group_width [expr {$die_width / [llength $north_groups]}]
set layer_index 0
set group_index 0
foreach group $north_groups {
    set span [expr {([llength $group] - 1) * $north_pitch}]
    set first [expr {$group_index * $group_width + ($group_width - $span) / 2.0}]
    set position 0
    foreach pin $group {
        set layer [lindex {M5 M7} [expr {$layer_index % 2}]]
        set x [on_track $layer [expr {$first + $position * $north_pitch}]]
        puts $channel [format "%-16s north %s %8s %7.3f" $pin $layer $x $die_height]
        incr position
        incr layer_index
    }
    incr group_index
}

# Place the south pins west to east
set position 0
foreach pin $south_pins {
    set layer [lindex {M5 M7} [expr {$position % 2}]]
    set x [on_track $layer [expr {$south_first + $position * $south_pitch}]]
    puts $channel [format "%-16s south %s %8s %7.3f" $pin $layer $x 0.0]
    incr position
}
close $channel
puts "pin_order: [expr {$layer_index + $position}] pins written to $output_file"
