# Detailed route reports

# Count the router's remaining violations
set drc_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp -nocase {^\s*violation type} $line]} {
            incr violations
        }
    }
    close $channel
}
puts "route_detail: $violations router violations in [file tail $drc_report]"
