# ECO routing

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design e2_place.odb eco.sdc

set block [ord::get_db_block]

# Read the nets that the patch and the placement changed
set names {}
foreach record {eco_patch.txt eco_place.txt} {
    set channel [open [file join $::env(RESULTS_DIR) $record] r]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "net"} {
            lappend names [lindex $line 1]
        }
    }
    close $channel
}
set nets {}
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}

# Add the nets that have pins but no wires
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend nets $net
    }
}
set nets [lsort -unique $nets]
puts "eco_route: [llength $nets] nets to route"

# Route them again from scratch, as the floorplan set the layers
# Each pin is taken off and put back, so that the global router sees the net
# as changed
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
}
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) eco_congestion.rpt]

set arguments [list -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[env_var_exists_and_non_empty $variable]} {
        lappend arguments $option $::env($variable)
    }
}
detailed_route {*}$arguments

if {![design_is_routed]} {
    utl::error FLW 921 "nets are left unrouted"
}
orfs_write_db [file join $::env(RESULTS_DIR) e3_route.odb]
