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
        need_file $rules "extraction rules"
        read_db $database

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

        # Write the model
        write_timing_model -library_name lce_$corner -cell_name lce $output
    }

    default {
        fail "VIEW is $view, not lef, liberty, netlist or spef"
    }
}

# Check the written file
need_file $output "written $view view"
puts "write_views: wrote $output ([file size $output] bytes)"
