# ECO timing repair and finish

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] cts_reports.tcl]
set ::clock_tree_built 1
load_design e3_route.odb eco.sdc

set block [ord::get_db_block]

# Extract the routed wires for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) e3_route.spef]
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
stage_report eco_3_route

# Read the cells that the ECO added
set added [dict create]
foreach record {eco_patch.txt eco_place.txt} {
    set channel [open [file join $::env(RESULTS_DIR) $record] r]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "added"} {
            dict set added [lindex $line 1] 1
        }
    }
    close $channel
}

# Repair on the new cells and nets alone first
# The start cells and their nets stay untouched, so that the release's
# timing outside the patch is kept
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    set new 0
    foreach iterm [$net getITerms] {
        if {[dict exists $added [[$iterm getInst] getName]]} {
            set new 1
            break
        }
    }
    if {!$new && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10

# Repair hold between the two clocks as scan shift times it, as the release did
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_path_exceptions -hold -from [get_clocks mclk] -to [get_clocks rclk]
unset_path_exceptions -hold -from [get_clocks rclk] -to [get_clocks mclk]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_false_path -hold -from [get_clocks mclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks mclk]
foreach object $held {
    $object setDoNotTouch 0
}

# Then anywhere, for what the new cells alone could not mend
# Hold is mended here only where it fails: the release's own endpoints that
# meet hold by less than the flow's margin are left as they were signed off
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin -0.1
unset_path_exceptions -hold -from [get_clocks mclk] -to [get_clocks rclk]
unset_path_exceptions -hold -from [get_clocks rclk] -to [get_clocks mclk]
repair_timing -hold -hold_margin -0.1
set_false_path -hold -from [get_clocks mclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks mclk]

# Legalize what repair added, with every other cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Route what repair changed
set repaired {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend repaired $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
        incr resized
    }
}
set nets {}
foreach inst $repaired {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            lappend nets [$iterm getNet]
        }
    }
}
foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) eco_repair_congestion.rpt]
puts "eco_repair: [expr {[llength $repaired] - $resized}] cells added and $resized resized by repair, [llength [lsort -unique $nets]] nets rerouted"
if {[llength $repaired] > 0} {
    set arguments [list -output_drc [file join $::env(REPORTS_DIR) eco_repair_drc.rpt] -verbose 1]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$arguments
}

# Fill and hand over to the flow's final stage
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
if {![design_is_routed]} {
    utl::error FLW 931 "nets are left unrouted"
}
orfs_write_db [file join $::env(RESULTS_DIR) 5_route.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 5_route.sdc]
