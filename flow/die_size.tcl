# Die size

# Read the die's width and height from the flow settings
proc die_size {config_file} {
    set channel [open $config_file r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^export DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $text -> x1 y1 x2 y2]} {
        error "no DIE_AREA in $config_file"
    }
    return [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
