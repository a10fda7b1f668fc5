# Setup endpoints under a slack bound, counted by unit
#
# Times a routed layout at one corner with one mode's constraints and writes
# each endpoint whose worst setup slack is below TABLE_BOUND ps, then a
# table by unit (the first level of the register's name, or "port" for an
# output port) with the count, the worst slack and how many of the paths
# start or end at a port. The layout's database and parasitics are the ones
# that sign-off extracted, so the figures follow sign-off's within the
# Liberty copies that it makes.
#
# Times are in the kit's unit, ps.
#
# Environment: TABLE_ODB, TABLE_SPEF, TABLE_CORNER (SS, TT or FF), TABLE_SDC,
# TABLE_BOUND (ps), TABLE_OUT (report file), TABLE_MACRO_LIB; the SDC reads
# LCE_MCLK_PERIOD itself.

foreach name {TABLE_ODB TABLE_SPEF TABLE_CORNER TABLE_SDC TABLE_BOUND TABLE_OUT TABLE_MACRO_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "endpoint_table: $name is not set"
    }
}
set corner $::env(TABLE_CORNER)
set bound $::env(TABLE_BOUND)
set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

suppress_message STA 1212
foreach vt {RVT SLVT} {
    dict for {family date} $dates {
        set pattern [file join $kit asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
        set found [glob -nocomplain $pattern]
        if {[llength $found] != 1} {
            error "endpoint_table: [llength $found] files match $pattern"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $::env(TABLE_MACRO_LIB)
read_db $::env(TABLE_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(TABLE_SPEF)] 1]
read_spef $::env(TABLE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(TABLE_SDC)

# The unit of a pin: the register's first name level, or "port"
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0 && [llength [get_ports -quiet $name]]} {
        return port
    }
    if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
        return $unit
    }
    return lce
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack]
set channel [open $::env(TABLE_OUT) w]
puts $channel "# setup endpoints under $bound ps at $corner, [file tail $::env(TABLE_SDC)], LCE_MCLK_PERIOD=[expr {[info exists ::env(LCE_MCLK_PERIOD)] ? $::env(LCE_MCLK_PERIOD) : {unset}}]"
puts $channel "# slack_ps\tendpoint\tstartpoint"
array set count {}
array set worst {}
array set ported {}
foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    puts $channel [format "%.1f\t%s\t%s" $slack [get_full_name $end] [get_full_name $start]]
    set unit [unit_of $end]
    if {![info exists count($unit)]} {
        set count($unit) 0
        set worst($unit) $slack
        set ported($unit) 0
    }
    incr count($unit)
    set worst($unit) [expr {min($worst($unit), $slack)}]
    if {[unit_of $start] eq "port" || $unit eq "port"} {
        incr ported($unit)
    }
}
puts $channel "# unit\tendpoints\tworst_ps\tport_paths"
set total 0
foreach unit [lsort [array names count]] {
    puts $channel [format "%s\t%d\t%.1f\t%d" $unit $count($unit) $worst($unit) $ported($unit)]
    incr total $count($unit)
}
puts $channel "# total\t$total"
close $channel
puts "endpoint_table: $total endpoints under $bound ps at $corner, written to $::env(TABLE_OUT)"
