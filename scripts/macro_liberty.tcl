#!/usr/bin/env tclsh
# Macro Liberty without power

# Read arguments
set source_file [file join $env(FLOW_HOME) platforms asap7 lib NLDM fakeregfile_128x64.lib]
set output_dir [file join build macro]
if {[llength $argv] >= 1} {
    set output_dir [lindex $argv 0]
}
if {[llength $argv] >= 2} {
    set source_file [lindex $argv 1]
}
set output_file [file join $output_dir [file tail $source_file]]

# Read the kit view
set channel [open $source_file r]
set lines [split [read $channel] "\n"]
close $channel

# Drop power groups and the leakage figure
set kept {}
set depth 0
set skipping 0
set dropped 0
foreach line $lines {
    if {!$skipping && [regexp {^\s*(internal_power|leakage_power|power_lut_template)\s*\(} $line]} {
        set skipping 1
        set opened 0
        set depth 0
        incr dropped
    }
    if {$skipping} {
        set opens [regexp -all {\{} $line]
        incr depth [expr {$opens - [regexp -all {\}} $line]}]
        if {$opens > 0} {
            set opened 1
        }
        if {$opened && $depth <= 0} {
            set skipping 0
        }
        continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$skipping} {
    error "unbalanced braces in $source_file"
}

# Check that timing is untouched
set before [llength [lsearch -all -regexp $lines {^\s*timing\s*\(}]]
set after [llength [lsearch -all -regexp $kept {^\s*timing\s*\(}]]
if {$before != $after || $before == 0} {
    error "timing groups changed from $before to $after"
}
if {[llength [lsearch -all -regexp $kept {power\s*\(|^\s*cell_leakage_power}]] != 0} {
    error "power entries left in [file tail $output_file]"
}

# Write the copy
file mkdir $output_dir
set channel [open $output_file w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "macro_liberty: removed $dropped power entries, kept $after timing groups, wrote $output_file"
