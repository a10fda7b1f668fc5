# Placement reports

# Connect the supply pins of the repair buffers
global_connect

# Stop on an open supply, an illegal cell or macro, or an untimed endpoint
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set placement_report [file join $::env(REPORTS_DIR) 3_place_legality.rpt]
check_placement -verbose -report_file_name $placement_report
if {[file exists $placement_report] && [file size $placement_report] > 0} {
    utl::error FLW 741 "placement is not legal, see $placement_report"
}
set setup_report [file join $::env(REPORTS_DIR) 3_place_constraints.rpt]
check_setup -unconstrained_endpoints -verbose > $setup_report
set channel [open $setup_report r]
set gaps [lsearch -all -inline -not -regexp [split [string trim [read $channel]] "\n"] {^$|STA-1122}]
close $channel
if {[llength $gaps] > 0} {
    utl::error FLW 742 "unconstrained endpoints, see $setup_report"
}

# Save the placed design for tools that can't read the database
write_def $::env(RESULTS_DIR)/3_place.def

# Report timing at the slow corner
set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
estimate_parasitics -placement
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach group {mclk rclk} {
    report_checks -path_delay max -corner slow -path_group $group -group_path_count 5 -endpoint_path_count 1 >> $report
}
report_checks -path_delay max -corner slow -unique_paths_to_endpoint -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "place_reports: timing in $report"
report_tns -digits 1
report_wns -digits 1

# Estimate congestion by a trial route
set congestion [file join $::env(REPORTS_DIR) 3_place_congestion.rpt]
check_routability -report_file $congestion

# Estimate the static drop of the grid
source [file join [file dirname [info script]] ir_estimate.tcl]
