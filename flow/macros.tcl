# Macro placement

# Each buffer's pair stands under its own bus, whose pins take one quarter
# of the north edge: write in, read out, memory read in, memory write out
set buffer_quarters {u_uwb 0 u_rrb 1 u_crb 2 u_pwb 3}

# The channel between the two pin edges holds the write data, address and
# enable registers of both macros (144 flops, SDFHx1 0.36 um2) and up to
# five hold buffers on each of their 160 inputs (BUFx2 0.073 um2): about
# 110 um2 along the 33.6 um edge, or 5.5 um of rows at 60% density. The
# 420 pins (12.5 per um of edge) need fewer tracks than M2, M4 and M6 give
# there. 12 um between the macros leaves 10 um of rows inside the halos,
# which keeps room for the buffering that the read data needs
set channel_width 12.0

# A band of port registers stays free along the north edge; an inbound
# bus holds about 440 flops (input register and two-beat stage) over its
# quarter of the edge, 6 um of rows at 50% density
set port_band 8.0
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]

# Find the macros by master
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "fakeregfile_128x64"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    utl::error FLW 711 "expected 8 fakeregfile_128x64 instances, found [llength $macros]"
}

# Pair them by buffer and half
set pairs [dict create]
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {(u_uwb|u_rrb|u_crb|u_pwb)\W.*u_ram_(lo|hi)\W} $name -> buffer half]} {
        utl::error FLW 712 "macro $name belongs to no known buffer"
    }
    dict set pairs $buffer $half $inst
}

# Stand the pair under its bus, the low half mirrored so that both pin
# edges face the channel
set top [expr {$core_top - $port_band - $halo_y}]
foreach {buffer quarter} $buffer_quarters {
    set lo [dict get $pairs $buffer lo]
    set hi [dict get $pairs $buffer hi]
    set width [expr {[[$lo getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$lo getMaster] getHeight] / double($dbu)}]
    set centre [expr {$core_left + ($quarter + 0.5) * $core_width / 4.0}]
    set y [expr {$top - $height}]
    set lo_x [expr {$centre - $channel_width / 2.0 - $width}]
    set hi_x [expr {$centre + $channel_width / 2.0}]
    place_macro -macro_name [$lo getName] -location [list $lo_x $y] -orientation MY
    place_macro -macro_name [$hi getName] -location [list $hi_x $y] -orientation R0
    puts [format "macros: %s at x %.2f and %.2f, y %.2f" $buffer $lo_x $hi_x $y]
}

# Keep cells off the macro edges
foreach inst $macros {
    set box [$inst getBBox]
    set margin_x [expr {round($halo_x * $dbu)}]
    set margin_y [expr {round($halo_y * $dbu)}]
    odb::dbBox_create $inst $margin_x $margin_y $margin_x $margin_y
    $inst setPlacementStatus FIRM
}
