# Spare cells: incremental routing of their tie nets
#
# Only the tie nets are new; each of their pins is taken off and put back
# between the incremental calls, so that the global router routes them and
# nothing else. The detailed router may still move wires of other nets
# around the new pins: the stage after counts those nets against the start.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design s1_insert.odb spare.sdc

set block [ord::get_db_block]

set nets {}
set channel [open [file join $::env(RESULTS_DIR) spare_insert.txt] r]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "net"} {
        set net [$block findNet [lindex $line 1]]
        if {$net eq "NULL"} {
            utl::error FLW 961 "tie net [lindex $line 1] is not in the database"
        }
        lappend nets $net
    }
}
close $channel

# Every other net keeps its wires: none may be without them
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [lsearch -exact $nets $net] < 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        utl::error FLW 962 "net [$net getName] of the start has no wires"
    }
}
puts "spare_route: [llength $nets] tie nets to route"

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental
foreach net $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
}
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) spare_congestion.rpt]

set arguments [list -output_drc [file join $::env(REPORTS_DIR) spare_route_drc.rpt] -verbose 1]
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
    utl::error FLW 963 "nets are left unrouted"
}
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 964 "tie net [$net getName] has no wires"
    }
}
orfs_write_db [file join $::env(RESULTS_DIR) s2_route.odb]
