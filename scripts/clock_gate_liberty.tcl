#!/usr/bin/env tclsh
# Clock gate Liberty for scan shift

proc fail {message} {
    puts "clock_gate_liberty: FAIL $message"
    exit 1
}

if {[llength $argv] < 2} {
    fail "usage: clock_gate_liberty.tcl OUTPUT_DIR LIBERTY..."
}
set output_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

proc read_liberty_text {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    set channel [open $path rb]
    if {[file extension $path] == ".gz"} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

# Count the braces of a line outside its strings and comments
proc brace_change {line} {
    set bare [regsub -all {"[^"]*"|/\*.*?\*/} $line {}]
    return [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
}

# Walk the groups of a library and give each line its cell, its pin, the
# number and level of the timing group it lies in, and its depth
proc walk {lines} {
    set depth 0
    set count 0
    set stack {}
    set places {}
    foreach line $lines {
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
            incr count
            lappend stack [list $group $name [expr {$depth + 1}] $count]
        }
        set cell ""
        set pin ""
        set timing 0
        set level 0
        foreach entry $stack {
            lassign $entry group name group_level number
            switch -- $group {
                cell { set cell $name }
                pin { set pin $name }
                timing {
                    set timing $number
                    set level $group_level
                }
            }
        }
        lappend places [list $cell $pin $timing $level $depth]
        incr depth [brace_change $line]
        while {[llength $stack] > 0 && [lindex $stack end 2] > $depth} {
            set stack [lrange $stack 0 end-1]
        }
    }
    if {$depth != 0} {
        return -code error "braces do not balance"
    }
    return $places
}

# Drop the conditions of a gate's clock to gated clock arcs
proc unconditional {lines places arcs} {
    set kept {}
    foreach line $lines place $places {
        lassign $place cell pin timing level depth
        if {[dict exists $arcs $timing] && $depth == $level && [regexp {^\s*when\s*:} $line]} {
            continue
        }
        lappend kept $line
    }
    return $kept
}

# Number the timing groups of each gated clock pin that are related to the
# gate's clock pin
proc gate_arcs {lines places gates} {
    set arcs [dict create]
    foreach line $lines place $places {
        lassign $place cell pin timing
        if {$timing > 0 && [dict exists $gates $cell] && $pin == [dict get $gates $cell output]
            && [regexp {^\s*related_pin\s*:\s*"?(\w+)"?\s*;} $line -> related]
            && $related == [dict get $gates $cell clock]} {
            dict set arcs $timing $cell
        }
    }
    return $arcs
}

file mkdir $output_dir
set total 0
foreach source $sources {
    set lines [split [read_liberty_text $source] "\n"]
    if {[catch {walk $lines} places]} {
        fail "$source: $places"
    }

    # Find each clock gate's clock and gated clock pins
    set gates [dict create]
    foreach line $lines place $places {
        lassign $place cell pin
        if {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            dict set gates $cell clock {}
            dict set gates $cell output {}
        }
    }
    foreach line $lines place $places {
        lassign $place cell pin
        if {![dict exists $gates $cell]} {
            continue
        }
        if {[regexp {^\s*clock_gate_clock_pin\s*:\s*true\s*;} $line]} {
            dict set gates $cell clock $pin
        } elseif {[regexp {^\s*clock_gate_out_pin\s*:\s*true\s*;} $line]} {
            dict set gates $cell output $pin
        }
    }
    if {[dict size $gates] == 0} {
        fail "$source has no clock gate cell"
    }
    dict for {cell pins} $gates {
        if {[dict get $pins clock] == "" || [dict get $pins output] == ""} {
            fail "$source: clock gate $cell has no clock pin or no gated clock pin"
        }
    }

    # Drop the condition of each arc from the clock pin to the gated clock pin
    set arcs [gate_arcs $lines $places $gates]
    set kept [unconditional $lines $places $arcs]
    set removed [expr {[llength $lines] - [llength $kept]}]
    if {$removed == 0} {
        fail "$source: no clock to gated clock arc has a condition"
    }

    # Check that the copy keeps every arc, each now without a condition
    if {[catch {walk $kept} walked]} {
        fail "$source copy: $walked"
    }
    set arcs_after [gate_arcs $kept $walked $gates]
    if {[dict size $arcs_after] != [dict size $arcs]} {
        fail "$source: the copy has [dict size $arcs_after] clock to gated clock arcs, not [dict size $arcs]"
    }
    if {[llength [unconditional $kept $walked $arcs_after]] != [llength $kept]} {
        fail "$source: the copy still has a condition on a clock to gated clock arc"
    }

    # Write the copy
    set output [file join $output_dir [file tail [regsub {\.gz$} $source {}]]]
    set channel [open $output w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "clock_gate_liberty: [file tail $source]: [dict size $arcs] arcs of [dict size $gates] clock gates, $removed conditions removed, wrote $output"
    incr total $removed
}
puts "clock_gate_liberty: [llength $sources] libraries, $total conditions removed"
