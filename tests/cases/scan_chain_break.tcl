# Scan chain 3 opened in the middle

set chain 3
set depth 100

read_db $env(SCAN_ODB)
set block [ord::get_db_block]

# Walk back from scan_out to the chosen flop
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set flops 0
while {$flops < $depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver == ""} {
        puts "scan_chain_break: chain $chain has no driver on [$net getName]"
        exit 1
    }
    set inst [$driver getInst]
    set pin A
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
        set pin SI
    }
    set net [[$inst findITerm $pin] getNet]
}

# Open its scan input
[$inst findITerm SI] disconnect
puts "scan_chain_break: opened SI of [$inst getName], flop $depth back from scan_out\[$chain\]"
write_db $env(SCAN_BROKEN_ODB)
write_verilog $env(SCAN_BROKEN_NETLIST)
puts "scan_chain_break: wrote $env(SCAN_BROKEN_ODB) and $env(SCAN_BROKEN_NETLIST)"
