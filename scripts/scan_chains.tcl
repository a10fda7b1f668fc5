# Scan chain trace

set chain_count 8
source [file join [file dirname [info script]] spare_list.tcl]

# Check the inputs
foreach name {SCAN_ODB SCAN_CHAINS} {
    if {![info exists env($name)] || $env($name) == ""} {
        puts "scan_chains: FAIL $name is not set"
        exit 1
    }
}
if {![file exists $env(SCAN_ODB)]} {
    puts "scan_chains: FAIL no database at $env(SCAN_ODB)"
    exit 1
}

# Read the layout
file delete -force $env(SCAN_CHAINS)
read_db $env(SCAN_ODB)
set block [ord::get_db_block]
puts "scan_chains: tracing $chain_count chains in $env(SCAN_ODB)"

# Find what drives a net, a port or a cell pin
proc net_driver {net} {
    set drivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "INPUT"} {
            lappend drivers [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [list pin $iterm]
        }
    }
    if {[llength $drivers] != 1} {
        error "net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# Step from a pin back to the net on the given input pin
proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        error "is open at $pin of [$inst getName]"
    }
    return [$iterm getNet]
}

# Walk one chain back from scan_out to its scan_in, through flops, the
# lockup latch, buffers and inverters
proc trace_chain {block chain visited_name} {
    upvar $visited_name visited
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm == "NULL"} {
        error "has no port scan_out\[$chain\]"
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
        error "is open at scan_out\[$chain\]"
    }
    set flops 0
    set latches 0
    set inversions 0
    set limit [llength [$block getInsts]]
    for {set step 0} {$step <= $limit} {incr step} {
        lassign [net_driver $net] kind driver
        if {$kind == "port"} {
            if {[$driver getName] != "scan_in\[$chain\]"} {
                error "reaches port [$driver getName] in place of scan_in\[$chain\]"
            }
            return [list $flops $latches $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[string match SDF* $master] && $pin == "QN"} {
            if {[info exists visited($inst)]} {
                error "passes [$inst getName] a second time"
            }
            set visited($inst) $chain
            incr flops
            incr inversions
            set net [input_net $inst SI]
        } elseif {[string match DLL* $master] && $pin == "Q"} {
            incr latches
            set net [input_net $inst D]
        } elseif {[regexp {^(BUF|HB)} $master] && $pin == "Y"} {
            set net [input_net $inst A]
        } elseif {[regexp {^(INV|CKINVDC)} $master] && $pin == "Y"} {
            # Timing repair may use a clock inverter as a data inverter
            incr inversions
            set net [input_net $inst A]
        } else {
            error "meets $pin of [$inst getName] ($master), $flops flops from scan_out\[$chain\]"
        }
    }
    error "loops"
}

# Trace every chain
set failures 0
set rows {}
array set visited {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[catch {trace_chain $block $chain visited} result]} {
        puts "scan_chains: FAIL chain $chain $result"
        incr failures
        continue
    }
    lassign $result flops latches inversions
    set latch_words [expr {$latches == 1 ? "lockup latch" : "lockup latches"}]
    puts "scan_chains: chain $chain holds $flops flops and $latches $latch_words, $inversions inversions"
    lappend rows "$chain $flops $latches $inversions"
}

# Require full scan; unused spare flip-flops are on no chain
set left_out {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![info exists visited($inst)]} {
        if {[unused_spare [$inst getName]]} {
            incr spare_flops
        } else {
            lappend left_out [$inst getName]
        }
    }
}
puts "scan_chains: $spare_flops unused spare flip-flops left out, [dict size $::used_spares] spares listed as used"
if {[llength $left_out] > 0} {
    puts "scan_chains: FAIL [llength $left_out] flops are on no chain, such as [lrange $left_out 0 4]"
    incr failures
}

if {$failures > 0} {
    puts "scan_chains: $failures failures, no chain file written"
    exit 1
}

# Write the chain file
set file [open $env(SCAN_CHAINS) w]
puts $file "# chain flops latches inversions, from $env(SCAN_ODB)"
foreach row $rows {
    puts $file $row
}
close $file
puts "scan_chains: [array size visited] flops on $chain_count chains, written to $env(SCAN_CHAINS)"
