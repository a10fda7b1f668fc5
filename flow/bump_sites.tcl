# Bump sites

# Bumps stand on a 50 um grid from (25, 25) um, VDD where the row and column
# indices add up to an even number and VSS elsewhere
proc bump_sites {width height} {
    set sites {}
    for {set row 0} {25.0 + 50.0 * $row < $height} {incr row} {
        for {set column 0} {25.0 + 50.0 * $column < $width} {incr column} {
            set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            lappend sites $net [expr {25.0 + 50.0 * $column}] [expr {25.0 + 50.0 * $row}]
        }
    }
    return $sites
}
