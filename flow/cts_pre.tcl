# Clock tree preparation

# Estimate clock wires as M5, where the trunks run, not by the platform's
# average of all layers, which is about three times the resistance
set_wire_rc -clock -layer M5

# Take the macros off the clock before the tree is built
# The tree builder would put them on a tree of their own, clocked well
# before the registers; they are hung on the register tree afterwards
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off the clock"
