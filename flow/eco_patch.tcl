# Functional patch

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $::env(ECO_PATCH) r]
set patch [read $channel]
close $channel

# Take the filler cells out, so that new cells find free sites
remove_fillers

# Scan twins of the synthesized flip-flops, as the floorplan swapped them
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set touched {}
set added_cells {}
set local_nets [dict create]
set tie_count 0

# Names from the netlist keep their brackets escaped in the database, as
# reading the netlist's escaped identifiers left them
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 901 "the database has no instance $name"
    }
    return $inst
}

# Find or make the net that a patch reference names
# An input port's own net feeds only the port buffer, and the buffer's output
# carries the port's own paths, so the new logic takes the port through a
# buffer of its own that adds one pin to that net; constants get a tie cell
# of their own for each pin
proc reference_net {reference} {
    global block db local_nets tie_count added_cells
    if {[dict exists $reference net]} {
        set name [dict get $reference net]
        if {![dict exists $local_nets $name]} {
            dict set local_nets $name [odb::dbNet_create $block $name]
        }
        return [dict get $local_nets $name]
    }
    if {[dict exists $reference register]} {
        set iterm [[find_inst [dict get $reference register]] findITerm [dict get $reference pin]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [db_name "eco_[dict get $reference register]_[dict get $reference pin]"]]
            $iterm connect $net
        }
        return $net
    }
    if {[dict exists $reference port]} {
        set bterm [$block findBTerm [dict get $reference port]]
        if {$bterm eq "NULL"} {
            utl::error FLW 902 "the database has no port [dict get $reference port]"
        }
        set name "eco_port_[dict get $reference port]"
        if {[dict exists $local_nets $name]} {
            return [dict get $local_nets $name]
        }
        set net [$bterm getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1} {
            set buffer [[lindex $loads 0] getInst]
            if {[string match BUF* [[$buffer getMaster] getName]]} {
                set net [[$buffer findITerm Y] getNet]
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $output
        lappend added_cells $buffer
        dict set local_nets $name $output
        return $output
    }
    if {[dict exists $reference macro]} {
        return [[[find_inst [dict get $reference macro]] findITerm [dict get $reference pin]] getNet]
    }
    if {[dict exists $reference const]} {
        set master [expr {[dict get $reference const] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set tie [odb::dbInst_create $block [$db findMaster $master] "eco_tie_$tie_count"]
        set net [odb::dbNet_create $block "eco_tie_${tie_count}_net"]
        [$tie findITerm [expr {[dict get $reference const] ? "H" : "L"}]] connect $net
        lappend added_cells $tie
        incr tie_count
        return $net
    }
    utl::error FLW 903 "unknown patch reference $reference"
}

proc connect_pins {inst pins} {
    global touched
    dict for {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 904 "[$inst getName] has no pin $pin"
        }
        set net [reference_net $reference]
        $iterm connect $net
        lappend touched [$net getName]
    }
}

# Create the new registers as scan flip-flops, their clocks left for placement
foreach register [dict get $patch new_registers] {
    set master [dict get $register master]
    if {![regexp {^(DFFHQNx[123])(_ASAP7_75t_\w+)$} $master -> base suffix]} {
        utl::error FLW 905 "new register [dict get $register name] is a $master, which has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster "[dict get $twins $base]$suffix"] [db_name [dict get $register name]]]
    lappend added_cells $flop
}

# Create the gates of the cones
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        utl::error FLW 906 "no master [dict get $cell master]"
    }
    lappend added_cells [odb::dbInst_create $block $master [dict get $cell name]]
}

# Wire the gates and the new registers
foreach cell [dict get $patch cells] {
    connect_pins [$block findInst [dict get $cell name]] [dict get $cell pins]
}
foreach register [dict get $patch new_registers] {
    connect_pins [find_inst [dict get $register name]] [dict get $register pins]
}

# Give each changed register its new data input
set orphans {}
foreach register [dict get $patch changed_registers] {
    set flop [find_inst [dict get $register name]]
    set old_net [[$flop findITerm D] getNet]
    [$flop findITerm D] disconnect
    lappend orphans [$old_net getName]
    connect_pins $flop [dict get $register pins]
}
foreach output [dict get $patch outputs] {
    set bterm [$block findBTerm [dict get $output port]]
    set old_net [$bterm getNet]
    $bterm disconnect
    lappend orphans [$old_net getName]
    $bterm connect [reference_net [dict get $output driver]]
}
if {[llength [dict get $patch macro_pins]] > 0} {
    utl::error FLW 907 "the patch changes macro pins, which this stage does not take"
}

# Remove the cells that nothing reads any more, from the old data inputs back
set removed {}
while {[llength $orphans] > 0} {
    set orphans [lassign $orphans name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getBTerms] ne "" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set read 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set read 1
        }
    }
    if {$read} {
        continue
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        continue
    }
    set still_read 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set still_read 1
        }
    }
    if {$still_read} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend orphans [[$iterm getNet] getName]
            lappend touched [[$iterm getNet] getName]
        }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

# Power the new cells
global_connect

# Record what changed for the later stages and the run record
set record [open [file join $::env(RESULTS_DIR) eco_patch.txt] w]
foreach inst $added_cells {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
    puts $record "removed $entry"
}
foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} {
        puts $record "net $name"
    }
}
close $record
puts "eco_patch: [llength $added_cells] cells added ([llength [dict get $patch new_registers]] registers),\
    [llength [dict get $patch changed_registers]] registers given new data, [llength $removed] cells removed"

orfs_write_db [file join $::env(RESULTS_DIR) e1_patch.odb]
