# Global route reports

source [file join [file dirname [info script]] cts_reports.tcl]

# Report timing on the global routes
stage_report 5_1_grt
