# Pin placement

# Place every port from the pin order file
set pin_file [file join [file dirname [info script]] pins.txt]
set channel [open $pin_file r]
set placed 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line pin edge layer x y
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr placed
}
close $channel

# Stop on a port that the file misses
set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    utl::error FLW 701 "pins without a place: [lrange $missing 0 9]"
}
puts "pins: $placed placed from [file tail $pin_file]"
