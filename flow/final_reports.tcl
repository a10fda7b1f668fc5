# Final timing reports

source [file join [file dirname [info script]] cts_reports.tcl]

# Annotate each corner from the extracted parasitics
# One read without a corner leaves the fast corner's hold a few ps off
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
stage_report 6_final
