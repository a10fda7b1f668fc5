# Static drop estimate

source [file join [file dirname [info script]] bump_sites.tcl]

# Peak workload of the plan: 60 mW in all, 3 mW in each macro, the rest
# spread over the standard cells by area, at the typical supply
set total_power 0.060
set macro_power 0.003
set supply 0.70
set report [file join $::env(REPORTS_DIR) 3_place_ir.rpt]

# The platform gives M8 and M9 no resistance; take the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Share the power out
set block [ord::get_db_block]
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "BLOCK"} {
        lappend macros $inst
    } elseif {[$master getType] == "CORE"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set cell_power [expr {$total_power - $macro_power * [llength $macros]}]
foreach inst $macros {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
}
foreach inst $cells {
    set master [$inst getMaster]
    set share [expr {[$master getWidth] * double([$master getHeight]) / $cell_area}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_power * $share}]
}

# Feed each net at its bumps on M9
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sites [bump_sites [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set channel [open $report w]
puts $channel [format "peak %.1f mW, %d macros at %.1f mW, %d cells, supply %.2f V" \
    [expr {$total_power * 1e3}] [llength $macros] [expr {$macro_power * 1e3}] [llength $cells] $supply]
foreach {net volts} [list VDD $supply VSS 0.0] {
    set sources [file join $::env(OBJECTS_DIR) bumps_$net.csv]
    set source_channel [open $sources w]
    foreach {site_net x y} $sites {
        if {$site_net == $net} {
            puts $source_channel "$x,$y,1,$volts"
        }
    }
    close $source_channel
    set voltages [file join $::env(OBJECTS_DIR) ir_$net.csv]
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -corner slow -vsrc $sources -voltage_file $voltages

    # Take the worst pin from the voltage file
    set worst 0.0
    set voltage_channel [open $voltages r]
    foreach line [split [read $voltage_channel] "\n"] {
        set fields [split $line ,]
        set value [lindex $fields end]
        if {![string is double -strict $value]} {
            continue
        }
        set drop [expr {abs($value - $volts)}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $voltage_channel
    puts $channel [format "%s worst drop %.2f mV, %.2f%% of the supply" $net [expr {$worst * 1e3}] [expr {$worst / $supply * 100.0}]]
}
close $channel
puts "ir_estimate: [join [split [string trim [exec cat $report]] "\n"] {; }]"
